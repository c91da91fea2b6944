# the tools behind the generic steps of flow/flow.mk

# synthesis: $(call synthesize,LEVEL,NETLIST,REPORT_FOLDER,SOURCES)
synthesize = gatesyn --run-record $(3)/synth.run.json tools/synth_$(1).tcl $(2) $(3) $(4)

# layout stages: $(call layout,SCRIPT) runs an OpenROAD Tcl script
layout = laypnr -exit $(1)

# messages of a layout log that stop the flow: a constraint that names nothing
# and a supply pin left unconnected
layout_log_check = tools/check_layout_log.sh

# equivalence of a placed netlist with the RTL: $(call equivalence,LEVEL,NETLIST,SYNTH_FOLDER,SOURCES)
equivalence = tools/equiv.sh $(1) $(2) $(3) $(4)

# zero-delay gate-level simulation with the kit's cell models: $(call simulate_netlist,TOP,FILES AND PLUSARGS)
simulate_netlist = poppy sim -nospecify --top $(1) $(2)

# checks of the routed database that use the layout tool's own commands
route_check = tools/route_check.tcl

# repair of a routed database on extracted wires, for the ECO stage
routed_repair = tools/routed_repair.tcl

# repairs keep the buffer that the slice's clock tree stage puts on each input port
port_buffers = tools/keep_port_buffers.tcl
