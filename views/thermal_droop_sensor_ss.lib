library (thermal_droop_sensor_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SENSOR, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  lu_table_template (delay_template_4x4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 20, 80, 320");
    index_2 ("0.72, 2.88, 11.52, 46.08");
  }
  lu_table_template (width_template_4) {
    variable_1 : constrained_pin_transition;
    index_1 ("5, 20, 80, 320");
  }
  type (temp_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  cell (thermal_droop_sensor) {
    area : 625;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    /* 3 mA from the quiet supply at every corner (2.1 mW at 0.7 V) */
    cell_leakage_power : 1.89e+09;
    leakage_power () {
      value : 1.89e+09;
      related_pg_pin : "VDD_SENSOR";
    }
    pg_pin (VDD_SENSOR) {
      pg_type : primary_power;
      voltage_name : "VDD_SENSOR";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      rise_capacitance : 1.0;
      fall_capacitance : 1.0;
      related_power_pin : "VDD_SENSOR";
      related_ground_pin : "VSS";
    }
    pin (ref_clk) {
      /* 50 MHz reference only, so a 100 MHz scan shift clock fails the period and pulse checks */
      direction : input;
      clock : true;
      capacitance : 1.0;
      rise_capacitance : 1.0;
      fall_capacitance : 1.0;
      min_period : 20000;
      timing () {
        related_pin : "ref_clk";
        timing_type : min_pulse_width;
        rise_constraint (width_template_4) {
          values ("8000, 8000, 8000, 8000");
        }
        fall_constraint (width_template_4) {
          values ("8000, 8000, 8000, 8000");
        }
      }
      related_power_pin : "VDD_SENSOR";
      related_ground_pin : "VSS";
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDD_SENSOR";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "core_clk";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (delay_template_4x4) {
          values ( \
            "150.00, 150.00, 162.96, 214.80", \
            "150.00, 150.00, 162.96, 214.80", \
            "153.00, 153.00, 165.96, 217.80", \
            "165.00, 165.00, 177.96, 229.80" \
          );
        }
        cell_fall (delay_template_4x4) {
          values ( \
            "150.00, 150.00, 161.23, 206.16", \
            "150.00, 150.00, 161.23, 206.16", \
            "153.00, 153.00, 164.23, 209.16", \
            "165.00, 165.00, 176.23, 221.16" \
          );
        }
        rise_transition (delay_template_4x4) {
          values ( \
            "12.00, 16.75, 35.76, 111.79", \
            "12.00, 16.75, 35.76, 111.79", \
            "12.00, 16.75, 35.76, 111.79", \
            "12.00, 16.75, 35.76, 111.79" \
          );
        }
        fall_transition (delay_template_4x4) {
          values ( \
            "11.00, 15.10, 31.52, 97.18", \
            "11.00, 15.10, 31.52, 97.18", \
            "11.00, 15.10, 31.52, 97.18", \
            "11.00, 15.10, 31.52, 97.18" \
          );
        }
      }
    }
    bus (temp_code) {
      bus_type : temp_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : "VDD_SENSOR";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "ref_clk";
        timing_sense : non_unate;
        timing_type : rising_edge;
        cell_rise (delay_template_4x4) {
          values ( \
            "2000.00, 2000.00, 2012.96, 2064.80", \
            "2000.00, 2000.00, 2012.96, 2064.80", \
            "2003.00, 2003.00, 2015.96, 2067.80", \
            "2015.00, 2015.00, 2027.96, 2079.80" \
          );
        }
        cell_fall (delay_template_4x4) {
          values ( \
            "2000.00, 2000.00, 2011.23, 2056.16", \
            "2000.00, 2000.00, 2011.23, 2056.16", \
            "2003.00, 2003.00, 2014.23, 2059.16", \
            "2015.00, 2015.00, 2026.23, 2071.16" \
          );
        }
        rise_transition (delay_template_4x4) {
          values ( \
            "12.00, 16.75, 35.76, 111.79", \
            "12.00, 16.75, 35.76, 111.79", \
            "12.00, 16.75, 35.76, 111.79", \
            "12.00, 16.75, 35.76, 111.79" \
          );
        }
        fall_transition (delay_template_4x4) {
          values ( \
            "11.00, 15.10, 31.52, 97.18", \
            "11.00, 15.10, 31.52, 97.18", \
            "11.00, 15.10, 31.52, 97.18", \
            "11.00, 15.10, 31.52, 97.18" \
          );
        }
      }
    }
  }
}
