# repairs keep the buffer behind each input port. the setting is stored in the
# database, so the later stages that read it keep the buffers too
set_opt_config -keep_port_buffers 1
