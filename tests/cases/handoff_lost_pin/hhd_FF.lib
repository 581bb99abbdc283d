library (hhd_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map("VDD", 0.77);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("2,20");
  }
  type ("rpt_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("hhd") {
    area : 200;
    is_macro_cell : true;
    pg_pin("VDD") {
      voltage_name : "VDD";
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      voltage_name : "VSS";
      pg_type : primary_ground;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    bus("rpt_data") {
      bus_type : rpt_data;
      direction : output;
      pin("rpt_data[0]") {
        timing() {
          related_pin : "clk_core";
          timing_type : rising_edge;
          sdf_cond : "1'b1";
          cell_rise(template_1) {
            values("30.8,40.8",\
                   "32.8,42.8");
          }
        }
        timing() {
          related_pin : "clk_core";
          timing_type : rising_edge;
          cell_rise(template_1) {
            values("35.8,45.8",\
                   "37.8,47.8");
          }
        }
      }
      pin("rpt_data[1]") {
        timing() {
          related_pin : "clk_core";
          timing_type : rising_edge;
          cell_fall(template_1) {
            values("36.8,46.8",\
                   "38.8,48.8");
          }
        }
      }
    }
  }
}
