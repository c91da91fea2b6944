library (block_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  leakage_power_unit : 1pW;
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("5,25");
  }
  cell ("block") {
    area : 200.0;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("120.0");
        }
      }
    }
    pin("d") {
      direction : input;
      capacitance : 1.5;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-20.00,-10.00",\
                 "-30.00,-20.00");
        }
        fall_constraint(constraint) {
          values("-25.00,-15.00",\
                 "-35.00,-25.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("80.00,70.00",\
                 "90.00,80.00");
        }
        fall_constraint(constraint) {
          values("85.00,75.00",\
                 "95.00,85.00");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 5.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("250.00,290.00",\
                 "260.00,300.00");
        }
        cell_fall(delay) {
          values("240.00,270.00",\
                 "250.00,280.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("270.00,310.00",\
                 "280.00,320.00");
        }
        cell_fall(delay) {
          values("260.00,290.00",\
                 "270.00,300.00");
        }
      }
    }
  }
}
