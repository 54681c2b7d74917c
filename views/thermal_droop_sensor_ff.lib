library (thermal_droop_sensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SENSOR, 0.77);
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
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
    cell_leakage_power : 2.31e+09;
    leakage_power () {
      value : 2.31e+09;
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
            "85.00, 85.00, 97.96, 149.80", \
            "85.00, 85.00, 97.96, 149.80", \
            "88.00, 88.00, 100.96, 152.80", \
            "100.00, 100.00, 112.96, 164.80" \
          );
        }
        cell_fall (delay_template_4x4) {
          values ( \
            "85.00, 85.00, 96.23, 141.16", \
            "85.00, 85.00, 96.23, 141.16", \
            "88.00, 88.00, 99.23, 144.16", \
            "100.00, 100.00, 111.23, 156.16" \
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
            "1200.00, 1200.00, 1212.96, 1264.80", \
            "1200.00, 1200.00, 1212.96, 1264.80", \
            "1203.00, 1203.00, 1215.96, 1267.80", \
            "1215.00, 1215.00, 1227.96, 1279.80" \
          );
        }
        cell_fall (delay_template_4x4) {
          values ( \
            "1200.00, 1200.00, 1211.23, 1256.16", \
            "1200.00, 1200.00, 1211.23, 1256.16", \
            "1203.00, 1203.00, 1214.23, 1259.16", \
            "1215.00, 1215.00, 1226.23, 1271.16" \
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
