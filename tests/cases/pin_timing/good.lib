/* A two-bit register block with one output, in the form of the flow's timing views */
library (pin_case_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,40");
    index_2("0,40");
  }
  lu_table_template(insertion) {
    variable_1 : input_net_transition;
    index_1("0,40");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("1,5");
  }
  type ("d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("pin_case") {
    area : 10.0;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("500");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(insertion) {
          values("100,120");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(insertion) {
          values("110,130");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("200,220",\
                 "240,260");
        }
        cell_fall(delay) {
          values("190,210",\
                 "230,250");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("210,230",\
                 "250,270");
        }
        cell_fall(delay) {
          values("200,220",\
                 "240,260");
        }
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("-20,0",\
                   "-40,-20");
          }
          fall_constraint(constraint) {
            values("-30,-10",\
                   "-50,-30");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint) {
            values("100,80",\
                   "120,100");
          }
          fall_constraint(constraint) {
            values("90,70",\
                   "110,90");
          }
        }
      }
      pin("d[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint) {
            values("-10,10",\
                   "-30,-10");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint) {
            values("90,70",\
                   "110,90");
          }
        }
      }
    }
  }
}
