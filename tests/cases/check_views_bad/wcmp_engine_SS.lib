/* Engine timing model with the setup of lk00_req_valid past its budget */
library (wcmp_engine_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40,80");
    index_2("0,40,80");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80");
    index_2("1,10,20");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,40,80");
  }
  cell ("wcmp_engine") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) {
          values("290,300,310");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) {
          values("360,370,380");
        }
      }
    }
    pin("ld_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("-160,-150,-140",\
                 "-170,-160,-150",\
                 "-180,-170,-160");
        }
      }
    }
    pin("lk00_req_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("110,120,130",\
                 "110,120,130",\
                 "100,110,120");
        }
      }
    }
    pin("lk00_rsp_valid") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("590,600,610",\
                 "590,600,610",\
                 "600,610,620");
        }
      }
    }
  }
}
