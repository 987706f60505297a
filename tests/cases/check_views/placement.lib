library (tbd_slow) {
  comment : "6_final.odb with parasitics estimated from placement";
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.08;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0.0);

  type ("data_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("data_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("tbd") {
    area : 200.000000;
    is_macro_cell : true;
    pg_pin ("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin ("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0120;
    }
    pin("valid") {
      direction : input;
      capacitance : 0.0040;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.21000");
        }
      }
    }
    bus("data_in") {
      bus_type : data_in;
      direction : input;
    pin("data_in[3:0]") {
      direction : input;
      capacitance : 0.0040;
    }
    }
    bus("data_out") {
      bus_type : data_out;
      direction : output;
    pin("data_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.82000");
        }
      }
    }
    pin("data_out[1]") {
      direction : output;
    }
    }
  }

}
