/* Source-driver link transmitter, fast corner */
library (sd_link_tx_fast_1p32V_m40C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  slew_derate_from_library : 1;
  nom_process : 1;
  nom_temperature : -40;
  nom_voltage : 1.32;

  operating_conditions (fast_1p32V_m40C) {
    process : 1;
    temperature : -40;
    voltage : 1.32;
  }
  default_operating_conditions : fast_1p32V_m40C;

  /* The analog supply is given only at its nominal 1.2 V (written view) */
  voltage_map (VDD, 1.32);
  voltage_map (VDDA, 1.2);
  voltage_map (VSS, 0);

  type (data_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 120;
    bit_from : 119;
    bit_to : 0;
    downto : true;
  }
  type (serial_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }

  cell (sd_link_tx) {
    /* 400 x 260 um outline of the written view, rounded up to the site grid */
    area : 104411.4624;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    /* Pin capacitances are assumed small, as the written view gives none */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.008;
      related_power_pin : VDD;
      related_ground_pin : VSS;

      /* Clock-pin insertion 0.5 ns, figure of the written view */
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) {
          values ("0.5");
        }
        cell_fall (scalar) {
          values ("0.5");
        }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) {
          values ("0.5");
        }
        cell_fall (scalar) {
          values ("0.5");
        }
      }
    }

    pin (valid) {
      direction : input;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;

      /* Setup 1.2 ns and hold 0.25 ns at the pins, figures of the written view */
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.2");
        }
        fall_constraint (scalar) {
          values ("1.2");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.25");
        }
        fall_constraint (scalar) {
          values ("0.25");
        }
      }
    }

    bus (data) {
      bus_type : data_bus;
      direction : input;
      capacitance : 0.004;
      related_power_pin : VDD;
      related_ground_pin : VSS;

      /* Setup 1.2 ns and hold 0.25 ns at the pins, figures of the written view */
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("1.2");
        }
        fall_constraint (scalar) {
          values ("1.2");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.25");
        }
        fall_constraint (scalar) {
          values ("0.25");
        }
      }
    }

    /* Serial outputs leave for the pad ring untimed */
    bus (sd_p) {
      bus_type : serial_bus;
      direction : output;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
    bus (sd_n) {
      bus_type : serial_bus;
      direction : output;
      related_power_pin : VDDA;
      related_ground_pin : VSS;
    }
  }
}
