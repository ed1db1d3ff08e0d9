/* model of the bad views: s_axis_tvalid over its setup budget, s_axis_tdata[1] without
   arcs, m_axis_tvalid under its hold budget, m_axis_tlast missing */
library (views_bad_func_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,10,40");
  }
  lu_table_template(edge_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,10");
  }
  type ("s_axis_tdata") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("views_bad") {
    area : 100.0;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("1000.0");
        }
      }
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("170.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("210.0");
        }
      }
    }
    pin("scan_en") {
      direction : input;
    }
    pin("rst_n") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
      }
    }
    pin("s_axis_tvalid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("700.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
      }
    }
    bus("s_axis_tdata") {
      bus_type : s_axis_tdata;
      direction : input;
      pin("s_axis_tdata[0]") {
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check_template) {
            values("200.0,210.0,240.0", \
                   "180.0,190.0,220.0");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check_template) {
            values("120.0,110.0,80.0", \
                   "140.0,130.0,100.0");
          }
        }
      }
      pin("s_axis_tdata[1]") {
      }
    }
    pin("s_axis_tready") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(edge_template) {
          values("300.0,345.0", \
                 "320.0,365.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(edge_template) {
          values("250.0,295.0", \
                 "270.0,315.0");
        }
      }
    }
    pin("m_axis_tvalid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("400.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(scalar) {
          values("150.0");
        }
      }
    }
    pin("m_axis_tready") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("100.0");
        }
      }
    }
  }
}
