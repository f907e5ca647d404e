library (case_model) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  2.88000");
  }
  cell ("case_block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0000;
    }
    pin("d") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("50.00000");
        }
        fall_constraint(scalar) {
          values("60.00000");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-30.00000");
        }
        fall_constraint(scalar) {
          values("-31.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  2.88000");
          values("100.00000,110.00000");
        }
      }
    }
  }
}
