/* Two PHY inputs with long nets, phy2_psdu_ready and phy1_trig_data[3] */
library (bayamo_tbp_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40");
    index_2("5,40");
  }
  type ("qm2_desc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 48;
    bit_from : 47;
    bit_to : 0;
  }
  type ("phy1_trig_data") {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type ("phy0_psdu_data") {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }

  cell ("bayamo_tbp") {
    area : 21950.069;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.4039;
    }
    pin("axil_arvalid") {
      direction : input;
      capacitance : 0.8759;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("120.16,122.13",\
                 "119.05,121.02");
        }
        fall_constraint(template_1) {
          values("128.52,130.25",\
                 "127.41,129.14");
        }
      }
    }
    pin("phy2_psdu_ready") {
      direction : input;
      capacitance : 6.2003;
    }
    bus("qm2_desc_data") {
      bus_type : qm2_desc_data;
      direction : input;
      capacitance : 0.0000;
      pin("qm2_desc_data[35]") {
        direction : input;
        capacitance : 17.2104;
      }
    }
    bus("phy1_trig_data") {
      bus_type : phy1_trig_data;
      direction : input;
      capacitance : 0.0000;
      pin("phy1_trig_data[0]") {
        direction : input;
        capacitance : 1.2897;
      }
      pin("phy1_trig_data[3]") {
        capacitance : 8.4172;
      }
    }
    bus("phy0_psdu_data") {
      bus_type : phy0_psdu_data;
      direction : output;
      capacitance : 0.0000;
      pin("phy0_psdu_data[0]") {
        direction : output;
        capacitance : 9.1200;
        max_capacitance : 92.16000;
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
      pin("scan_in[1]") {
        direction : input;
        capacitance : 9.1188;
      }
    }
  }
}
