/* a hard block in the form that write_timing_model gives */
library (small_WC) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000, 2.88000");
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("small") {
    area : 10.0
    is_macro_cell : true;
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0000;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("100.0");
        }
      }
    }
    pin("spare") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("valid") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.0");
        }
      }
    }
    pin("bypass") {
      direction : input;
      capacitance : 0.5000;
    }
    pin("ready") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000");
          values("200.0,210.0");
        }
      }
    }
    pin("mirror") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "bypass";
        timing_sense : positive_unate;
        cell_rise(template_1) {
          index_1("1.44000, 2.88000");
          values("50.0,60.0");
        }
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      capacitance : 0.0000;
    pin("data[1]") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("30.0");
        }
      }
    }
    pin("data[0]") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("30.0");
        }
      }
    }
    }
  }
}
