library (views_check_func_SS_early) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (constraint_7x7) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 10, 20, 30, 40, 60, 80");
    index_2 ("5, 10, 20, 30, 40, 60, 80");
  }
  lu_table_template (delay_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 30, 40, 60, 80");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }
  type (bus_1) {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
    downto : true;
  }
  cell (mahogany_tgp) {
    area : 100;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }
    pin (ring_clk) {
      direction : input;
      clock : true;
      capacitance : 0.9;
    }
    bus (sym_data) {
      bus_type : bus_2;
      direction : input;
      pin (sym_data[0]) {
        direction : input;
        capacitance : 0.6;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"31.2000, 30.8000, 30.0000, 29.2000, 28.4000, 26.8000, 25.2000", \
"31.8000, 31.4000, 30.6000, 29.8000, 29.0000, 27.4000, 25.8000", \
"33.0000, 32.6000, 31.8000, 31.0000, 30.2000, 28.6000, 27.0000", \
"34.2000, 33.8000, 33.0000, 32.2000, 31.4000, 29.8000, 28.2000", \
"35.4000, 35.0000, 34.2000, 33.4000, 32.6000, 31.0000, 29.4000", \
"37.8000, 37.4000, 36.6000, 35.8000, 35.0000, 33.4000, 31.8000", \
"40.2000, 39.8000, 39.0000, 38.2000, 37.4000, 35.8000, 34.2000");
          }
          fall_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"36.1000, 35.7000, 34.9000, 34.1000, 33.3000, 31.7000, 30.1000", \
"36.6000, 36.2000, 35.4000, 34.6000, 33.8000, 32.2000, 30.6000", \
"37.6000, 37.2000, 36.4000, 35.6000, 34.8000, 33.2000, 31.6000", \
"38.6000, 38.2000, 37.4000, 36.6000, 35.8000, 34.2000, 32.6000", \
"39.6000, 39.2000, 38.4000, 37.6000, 36.8000, 35.2000, 33.6000", \
"41.6000, 41.2000, 40.4000, 39.6000, 38.8000, 37.2000, 35.6000", \
"43.6000, 43.2000, 42.4000, 41.6000, 40.8000, 39.2000, 37.6000");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"12.2500, 12.7500, 13.7500, 14.7500, 15.7500, 17.7500, 19.7500", \
"12.0000, 12.5000, 13.5000, 14.5000, 15.5000, 17.5000, 19.5000", \
"11.5000, 12.0000, 13.0000, 14.0000, 15.0000, 17.0000, 19.0000", \
"11.0000, 11.5000, 12.5000, 13.5000, 14.5000, 16.5000, 18.5000", \
"10.5000, 11.0000, 12.0000, 13.0000, 14.0000, 16.0000, 18.0000", \
"9.5000, 10.0000, 11.0000, 12.0000, 13.0000, 15.0000, 17.0000", \
"8.5000, 9.0000, 10.0000, 11.0000, 12.0000, 14.0000, 16.0000");
          }
          fall_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"15.3000, 15.8000, 16.8000, 17.8000, 18.8000, 20.8000, 22.8000", \
"15.1000, 15.6000, 16.6000, 17.6000, 18.6000, 20.6000, 22.6000", \
"14.7000, 15.2000, 16.2000, 17.2000, 18.2000, 20.2000, 22.2000", \
"14.3000, 14.8000, 15.8000, 16.8000, 17.8000, 19.8000, 21.8000", \
"13.9000, 14.4000, 15.4000, 16.4000, 17.4000, 19.4000, 21.4000", \
"13.1000, 13.6000, 14.6000, 15.6000, 16.6000, 18.6000, 20.6000", \
"12.3000, 12.8000, 13.8000, 14.8000, 15.8000, 17.8000, 19.8000");
          }
        }
      }
      pin (sym_data[1]) {
        direction : input;
        capacitance : 0.6;
        timing () {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"28.7000, 28.3000, 27.5000, 26.7000, 25.9000, 24.3000, 22.7000", \
"29.3000, 28.9000, 28.1000, 27.3000, 26.5000, 24.9000, 23.3000", \
"30.5000, 30.1000, 29.3000, 28.5000, 27.7000, 26.1000, 24.5000", \
"31.7000, 31.3000, 30.5000, 29.7000, 28.9000, 27.3000, 25.7000", \
"32.9000, 32.5000, 31.7000, 30.9000, 30.1000, 28.5000, 26.9000", \
"35.3000, 34.9000, 34.1000, 33.3000, 32.5000, 30.9000, 29.3000", \
"37.7000, 37.3000, 36.5000, 35.7000, 34.9000, 33.3000, 31.7000");
          }
          fall_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"33.6000, 33.2000, 32.4000, 31.6000, 30.8000, 29.2000, 27.6000", \
"34.1000, 33.7000, 32.9000, 32.1000, 31.3000, 29.7000, 28.1000", \
"35.1000, 34.7000, 33.9000, 33.1000, 32.3000, 30.7000, 29.1000", \
"36.1000, 35.7000, 34.9000, 34.1000, 33.3000, 31.7000, 30.1000", \
"37.1000, 36.7000, 35.9000, 35.1000, 34.3000, 32.7000, 31.1000", \
"39.1000, 38.7000, 37.9000, 37.1000, 36.3000, 34.7000, 33.1000", \
"41.1000, 40.7000, 39.9000, 39.1000, 38.3000, 36.7000, 35.1000");
          }
        }
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"14.2500, 14.7500, 15.7500, 16.7500, 17.7500, 19.7500, 21.7500", \
"14.0000, 14.5000, 15.5000, 16.5000, 17.5000, 19.5000, 21.5000", \
"13.5000, 14.0000, 15.0000, 16.0000, 17.0000, 19.0000, 21.0000", \
"13.0000, 13.5000, 14.5000, 15.5000, 16.5000, 18.5000, 20.5000", \
"12.5000, 13.0000, 14.0000, 15.0000, 16.0000, 18.0000, 20.0000", \
"11.5000, 12.0000, 13.0000, 14.0000, 15.0000, 17.0000, 19.0000", \
"10.5000, 11.0000, 12.0000, 13.0000, 14.0000, 16.0000, 18.0000");
          }
          fall_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"17.3000, 17.8000, 18.8000, 19.8000, 20.8000, 22.8000, 24.8000", \
"17.1000, 17.6000, 18.6000, 19.6000, 20.6000, 22.6000, 24.6000", \
"16.7000, 17.2000, 18.2000, 19.2000, 20.2000, 22.2000, 24.2000", \
"16.3000, 16.8000, 17.8000, 18.8000, 19.8000, 21.8000, 23.8000", \
"15.9000, 16.4000, 17.4000, 18.4000, 19.4000, 21.4000, 23.4000", \
"15.1000, 15.6000, 16.6000, 17.6000, 18.6000, 20.6000, 22.6000", \
"14.3000, 14.8000, 15.8000, 16.8000, 17.8000, 19.8000, 21.8000");
          }
        }
      }
    }
    pin (ring_in_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "ring_clk";
        timing_type : setup_rising;
        rise_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("5, 10, 20, 30, 40, 60, 80");
          values ( \
"22.2000, 21.8000, 21.0000, 20.2000, 19.4000, 17.8000, 16.2000", \
"22.8000, 22.4000, 21.6000, 20.8000, 20.0000, 18.4000, 16.8000", \
"24.0000, 23.6000, 22.8000, 22.0000, 21.2000, 19.6000, 18.0000", \
"25.2000, 24.8000, 24.0000, 23.2000, 22.4000, 20.8000, 19.2000", \
"26.4000, 26.0000, 25.2000, 24.4000, 23.6000, 22.0000, 20.4000", \
"28.8000, 28.4000, 27.6000, 26.8000, 26.0000, 24.4000, 22.8000", \
"31.2000, 30.8000, 30.0000, 29.2000, 28.4000, 26.8000, 25.2000");
        }
        fall_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("5, 10, 20, 30, 40, 60, 80");
          values ( \
"27.1000, 26.7000, 25.9000, 25.1000, 24.3000, 22.7000, 21.1000", \
"27.6000, 27.2000, 26.4000, 25.6000, 24.8000, 23.2000, 21.6000", \
"28.6000, 28.2000, 27.4000, 26.6000, 25.8000, 24.2000, 22.6000", \
"29.6000, 29.2000, 28.4000, 27.6000, 26.8000, 25.2000, 23.6000", \
"30.6000, 30.2000, 29.4000, 28.6000, 27.8000, 26.2000, 24.6000", \
"32.6000, 32.2000, 31.4000, 30.6000, 29.8000, 28.2000, 26.6000", \
"34.6000, 34.2000, 33.4000, 32.6000, 31.8000, 30.2000, 28.6000");
        }
      }
      timing () {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        rise_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("5, 10, 20, 30, 40, 60, 80");
          values ( \
"9.7500, 10.2500, 11.2500, 12.2500, 13.2500, 15.2500, 17.2500", \
"9.5000, 10.0000, 11.0000, 12.0000, 13.0000, 15.0000, 17.0000", \
"9.0000, 9.5000, 10.5000, 11.5000, 12.5000, 14.5000, 16.5000", \
"8.5000, 9.0000, 10.0000, 11.0000, 12.0000, 14.0000, 16.0000", \
"8.0000, 8.5000, 9.5000, 10.5000, 11.5000, 13.5000, 15.5000", \
"7.0000, 7.5000, 8.5000, 9.5000, 10.5000, 12.5000, 14.5000", \
"6.0000, 6.5000, 7.5000, 8.5000, 9.5000, 11.5000, 13.5000");
        }
        fall_constraint (constraint_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("5, 10, 20, 30, 40, 60, 80");
          values ( \
"12.8000, 13.3000, 14.3000, 15.3000, 16.3000, 18.3000, 20.3000", \
"12.6000, 13.1000, 14.1000, 15.1000, 16.1000, 18.1000, 20.1000", \
"12.2000, 12.7000, 13.7000, 14.7000, 15.7000, 17.7000, 19.7000", \
"11.8000, 12.3000, 13.3000, 14.3000, 15.3000, 17.3000, 19.3000", \
"11.4000, 11.9000, 12.9000, 13.9000, 14.9000, 16.9000, 18.9000", \
"10.6000, 11.1000, 12.1000, 13.1000, 14.1000, 16.1000, 18.1000", \
"9.8000, 10.3000, 11.3000, 12.3000, 13.3000, 15.3000, 17.3000");
        }
      }
    }
    bus (scan_in) {
      bus_type : bus_1;
      direction : input;
      pin (scan_in[0]) {
        direction : input;
        capacitance : 0.6;
        timing () {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"30.2500, 30.7500, 31.7500, 32.7500, 33.7500, 35.7500, 37.7500", \
"30.0000, 30.5000, 31.5000, 32.5000, 33.5000, 35.5000, 37.5000", \
"29.5000, 30.0000, 31.0000, 32.0000, 33.0000, 35.0000, 37.0000", \
"29.0000, 29.5000, 30.5000, 31.5000, 32.5000, 34.5000, 36.5000", \
"28.5000, 29.0000, 30.0000, 31.0000, 32.0000, 34.0000, 36.0000", \
"27.5000, 28.0000, 29.0000, 30.0000, 31.0000, 33.0000, 35.0000", \
"26.5000, 27.0000, 28.0000, 29.0000, 30.0000, 32.0000, 34.0000");
          }
          fall_constraint (constraint_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("5, 10, 20, 30, 40, 60, 80");
            values ( \
"33.3000, 33.8000, 34.8000, 35.8000, 36.8000, 38.8000, 40.8000", \
"33.1000, 33.6000, 34.6000, 35.6000, 36.6000, 38.6000, 40.6000", \
"32.7000, 33.2000, 34.2000, 35.2000, 36.2000, 38.2000, 40.2000", \
"32.3000, 32.8000, 33.8000, 34.8000, 35.8000, 37.8000, 39.8000", \
"31.9000, 32.4000, 33.4000, 34.4000, 35.4000, 37.4000, 39.4000", \
"31.1000, 31.6000, 32.6000, 33.6000, 34.6000, 36.6000, 38.6000", \
"30.3000, 30.8000, 31.8000, 32.8000, 33.8000, 35.8000, 37.8000");
          }
        }
      }
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.6;
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.6;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.6;
    }
    bus (sym_ready) {
      bus_type : bus_2;
      direction : output;
      pin (sym_ready[0]) {
        direction : output;
        max_capacitance : 46.08;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"465.4820, 467.7140, 472.1780, 481.1060, 498.9620, 534.6740, 606.0980", \
"466.7320, 468.9640, 473.4280, 482.3560, 500.2120, 535.9240, 607.3480", \
"469.2320, 471.4640, 475.9280, 484.8560, 502.7120, 538.4240, 609.8480", \
"471.7320, 473.9640, 478.4280, 487.3560, 505.2120, 540.9240, 612.3480", \
"474.2320, 476.4640, 480.9280, 489.8560, 507.7120, 543.4240, 614.8480", \
"479.2320, 481.4640, 485.9280, 494.8560, 512.7120, 548.4240, 619.8480", \
"484.2320, 486.4640, 490.9280, 499.8560, 517.7120, 553.4240, 624.8480");
          }
          cell_fall (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"462.9780, 464.7060, 468.1620, 475.0740, 488.8980, 516.5460, 571.8420", \
"464.2280, 465.9560, 469.4120, 476.3240, 490.1480, 517.7960, 573.0920", \
"466.7280, 468.4560, 471.9120, 478.8240, 492.6480, 520.2960, 575.5920", \
"469.2280, 470.9560, 474.4120, 481.3240, 495.1480, 522.7960, 578.0920", \
"471.7280, 473.4560, 476.9120, 483.8240, 497.6480, 525.2960, 580.5920", \
"476.7280, 478.4560, 481.9120, 488.8240, 502.6480, 530.2960, 585.5920", \
"481.7280, 483.4560, 486.9120, 493.8240, 507.6480, 535.2960, 590.5920");
          }
          rise_transition (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
          }
          fall_transition (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
          }
        }
      }
      pin (sym_ready[1]) {
        direction : output;
        max_capacitance : 46.08;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"455.4820, 457.7140, 462.1780, 471.1060, 488.9620, 524.6740, 596.0980", \
"456.7320, 458.9640, 463.4280, 472.3560, 490.2120, 525.9240, 597.3480", \
"459.2320, 461.4640, 465.9280, 474.8560, 492.7120, 528.4240, 599.8480", \
"461.7320, 463.9640, 468.4280, 477.3560, 495.2120, 530.9240, 602.3480", \
"464.2320, 466.4640, 470.9280, 479.8560, 497.7120, 533.4240, 604.8480", \
"469.2320, 471.4640, 475.9280, 484.8560, 502.7120, 538.4240, 609.8480", \
"474.2320, 476.4640, 480.9280, 489.8560, 507.7120, 543.4240, 614.8480");
          }
          cell_fall (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"452.9780, 454.7060, 458.1620, 465.0740, 478.8980, 506.5460, 561.8420", \
"454.2280, 455.9560, 459.4120, 466.3240, 480.1480, 507.7960, 563.0920", \
"456.7280, 458.4560, 461.9120, 468.8240, 482.6480, 510.2960, 565.5920", \
"459.2280, 460.9560, 464.4120, 471.3240, 485.1480, 512.7960, 568.0920", \
"461.7280, 463.4560, 466.9120, 473.8240, 487.6480, 515.2960, 570.5920", \
"466.7280, 468.4560, 471.9120, 478.8240, 492.6480, 520.2960, 575.5920", \
"471.7280, 473.4560, 476.9120, 483.8240, 497.6480, 525.2960, 580.5920");
          }
          rise_transition (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
          }
          fall_transition (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
          }
        }
      }
    }
    pin (ring_out_valid) {
      direction : output;
      max_capacitance : 46.08;
      timing () {
        related_pin : "ring_clk";
        timing_type : rising_edge;
        cell_rise (delay_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
"305.4820, 307.7140, 312.1780, 321.1060, 338.9620, 374.6740, 446.0980", \
"306.7320, 308.9640, 313.4280, 322.3560, 340.2120, 375.9240, 447.3480", \
"309.2320, 311.4640, 315.9280, 324.8560, 342.7120, 378.4240, 449.8480", \
"311.7320, 313.9640, 318.4280, 327.3560, 345.2120, 380.9240, 452.3480", \
"314.2320, 316.4640, 320.9280, 329.8560, 347.7120, 383.4240, 454.8480", \
"319.2320, 321.4640, 325.9280, 334.8560, 352.7120, 388.4240, 459.8480", \
"324.2320, 326.4640, 330.9280, 339.8560, 357.7120, 393.4240, 464.8480");
        }
        cell_fall (delay_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
"302.9780, 304.7060, 308.1620, 315.0740, 328.8980, 356.5460, 411.8420", \
"304.2280, 305.9560, 309.4120, 316.3240, 330.1480, 357.7960, 413.0920", \
"306.7280, 308.4560, 311.9120, 318.8240, 332.6480, 360.2960, 415.5920", \
"309.2280, 310.9560, 314.4120, 321.3240, 335.1480, 362.7960, 418.0920", \
"311.7280, 313.4560, 316.9120, 323.8240, 337.6480, 365.2960, 420.5920", \
"316.7280, 318.4560, 321.9120, 328.8240, 342.6480, 370.2960, 425.5920", \
"321.7280, 323.4560, 326.9120, 333.8240, 347.6480, 375.2960, 430.5920");
        }
        rise_transition (delay_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
        }
        fall_transition (delay_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
        }
      }
    }
    bus (scan_out) {
      bus_type : bus_1;
      direction : output;
      pin (scan_out[0]) {
        direction : output;
        max_capacitance : 46.08;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"345.4820, 347.7140, 352.1780, 361.1060, 378.9620, 414.6740, 486.0980", \
"346.7320, 348.9640, 353.4280, 362.3560, 380.2120, 415.9240, 487.3480", \
"349.2320, 351.4640, 355.9280, 364.8560, 382.7120, 418.4240, 489.8480", \
"351.7320, 353.9640, 358.4280, 367.3560, 385.2120, 420.9240, 492.3480", \
"354.2320, 356.4640, 360.9280, 369.8560, 387.7120, 423.4240, 494.8480", \
"359.2320, 361.4640, 365.9280, 374.8560, 392.7120, 428.4240, 499.8480", \
"364.2320, 366.4640, 370.9280, 379.8560, 397.7120, 433.4240, 504.8480");
          }
          cell_fall (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"342.9780, 344.7060, 348.1620, 355.0740, 368.8980, 396.5460, 451.8420", \
"344.2280, 345.9560, 349.4120, 356.3240, 370.1480, 397.7960, 453.0920", \
"346.7280, 348.4560, 351.9120, 358.8240, 372.6480, 400.2960, 455.5920", \
"349.2280, 350.9560, 354.4120, 361.3240, 375.1480, 402.7960, 458.0920", \
"351.7280, 353.4560, 356.9120, 363.8240, 377.6480, 405.2960, 460.5920", \
"356.7280, 358.4560, 361.9120, 368.8240, 382.6480, 410.2960, 465.5920", \
"361.7280, 363.4560, 366.9120, 373.8240, 387.6480, 415.2960, 470.5920");
          }
          rise_transition (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
          }
          fall_transition (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"13.3800, 16.2600, 22.0200, 33.5400, 56.5800, 102.6600, 194.8200", \
"13.8800, 16.7600, 22.5200, 34.0400, 57.0800, 103.1600, 195.3200", \
"14.8800, 17.7600, 23.5200, 35.0400, 58.0800, 104.1600, 196.3200", \
"15.8800, 18.7600, 24.5200, 36.0400, 59.0800, 105.1600, 197.3200", \
"16.8800, 19.7600, 25.5200, 37.0400, 60.0800, 106.1600, 198.3200", \
"18.8800, 21.7600, 27.5200, 39.0400, 62.0800, 108.1600, 200.3200", \
"20.8800, 23.7600, 29.5200, 41.0400, 64.0800, 110.1600, 202.3200");
          }
        }
      }
    }
  }
}
