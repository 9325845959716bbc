library (views_check_func_SS_late) {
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
"483.4820, 485.7140, 490.1780, 499.1060, 516.9620, 552.6740, 624.0980", \
"484.7320, 486.9640, 491.4280, 500.3560, 518.2120, 553.9240, 625.3480", \
"487.2320, 489.4640, 493.9280, 502.8560, 520.7120, 556.4240, 627.8480", \
"489.7320, 491.9640, 496.4280, 505.3560, 523.2120, 558.9240, 630.3480", \
"492.2320, 494.4640, 498.9280, 507.8560, 525.7120, 561.4240, 632.8480", \
"497.2320, 499.4640, 503.9280, 512.8560, 530.7120, 566.4240, 637.8480", \
"502.2320, 504.4640, 508.9280, 517.8560, 535.7120, 571.4240, 642.8480");
          }
          cell_fall (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"478.9780, 480.7060, 484.1620, 491.0740, 504.8980, 532.5460, 587.8420", \
"480.2280, 481.9560, 485.4120, 492.3240, 506.1480, 533.7960, 589.0920", \
"482.7280, 484.4560, 487.9120, 494.8240, 508.6480, 536.2960, 591.5920", \
"485.2280, 486.9560, 490.4120, 497.3240, 511.1480, 538.7960, 594.0920", \
"487.7280, 489.4560, 492.9120, 499.8240, 513.6480, 541.2960, 596.5920", \
"492.7280, 494.4560, 497.9120, 504.8240, 518.6480, 546.2960, 601.5920", \
"497.7280, 499.4560, 502.9120, 509.8240, 523.6480, 551.2960, 606.5920");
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
"473.4820, 475.7140, 480.1780, 489.1060, 506.9620, 542.6740, 614.0980", \
"474.7320, 476.9640, 481.4280, 490.3560, 508.2120, 543.9240, 615.3480", \
"477.2320, 479.4640, 483.9280, 492.8560, 510.7120, 546.4240, 617.8480", \
"479.7320, 481.9640, 486.4280, 495.3560, 513.2120, 548.9240, 620.3480", \
"482.2320, 484.4640, 488.9280, 497.8560, 515.7120, 551.4240, 622.8480", \
"487.2320, 489.4640, 493.9280, 502.8560, 520.7120, 556.4240, 627.8480", \
"492.2320, 494.4640, 498.9280, 507.8560, 525.7120, 561.4240, 632.8480");
          }
          cell_fall (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"468.9780, 470.7060, 474.1620, 481.0740, 494.8980, 522.5460, 577.8420", \
"470.2280, 471.9560, 475.4120, 482.3240, 496.1480, 523.7960, 579.0920", \
"472.7280, 474.4560, 477.9120, 484.8240, 498.6480, 526.2960, 581.5920", \
"475.2280, 476.9560, 480.4120, 487.3240, 501.1480, 528.7960, 584.0920", \
"477.7280, 479.4560, 482.9120, 489.8240, 503.6480, 531.2960, 586.5920", \
"482.7280, 484.4560, 487.9120, 494.8240, 508.6480, 536.2960, 591.5920", \
"487.7280, 489.4560, 492.9120, 499.8240, 513.6480, 541.2960, 596.5920");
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
"323.4820, 325.7140, 330.1780, 339.1060, 356.9620, 392.6740, 464.0980", \
"324.7320, 326.9640, 331.4280, 340.3560, 358.2120, 393.9240, 465.3480", \
"327.2320, 329.4640, 333.9280, 342.8560, 360.7120, 396.4240, 467.8480", \
"329.7320, 331.9640, 336.4280, 345.3560, 363.2120, 398.9240, 470.3480", \
"332.2320, 334.4640, 338.9280, 347.8560, 365.7120, 401.4240, 472.8480", \
"337.2320, 339.4640, 343.9280, 352.8560, 370.7120, 406.4240, 477.8480", \
"342.2320, 344.4640, 348.9280, 357.8560, 375.7120, 411.4240, 482.8480");
        }
        cell_fall (delay_7x7) {
          index_1 ("5, 10, 20, 30, 40, 60, 80");
          index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
          values ( \
"318.9780, 320.7060, 324.1620, 331.0740, 344.8980, 372.5460, 427.8420", \
"320.2280, 321.9560, 325.4120, 332.3240, 346.1480, 373.7960, 429.0920", \
"322.7280, 324.4560, 327.9120, 334.8240, 348.6480, 376.2960, 431.5920", \
"325.2280, 326.9560, 330.4120, 337.3240, 351.1480, 378.7960, 434.0920", \
"327.7280, 329.4560, 332.9120, 339.8240, 353.6480, 381.2960, 436.5920", \
"332.7280, 334.4560, 337.9120, 344.8240, 358.6480, 386.2960, 441.5920", \
"337.7280, 339.4560, 342.9120, 349.8240, 363.6480, 391.2960, 446.5920");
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
"363.4820, 365.7140, 370.1780, 379.1060, 396.9620, 432.6740, 504.0980", \
"364.7320, 366.9640, 371.4280, 380.3560, 398.2120, 433.9240, 505.3480", \
"367.2320, 369.4640, 373.9280, 382.8560, 400.7120, 436.4240, 507.8480", \
"369.7320, 371.9640, 376.4280, 385.3560, 403.2120, 438.9240, 510.3480", \
"372.2320, 374.4640, 378.9280, 387.8560, 405.7120, 441.4240, 512.8480", \
"377.2320, 379.4640, 383.9280, 392.8560, 410.7120, 446.4240, 517.8480", \
"382.2320, 384.4640, 388.9280, 397.8560, 415.7120, 451.4240, 522.8480");
          }
          cell_fall (delay_7x7) {
            index_1 ("5, 10, 20, 30, 40, 60, 80");
            index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
            values ( \
"358.9780, 360.7060, 364.1620, 371.0740, 384.8980, 412.5460, 467.8420", \
"360.2280, 361.9560, 365.4120, 372.3240, 386.1480, 413.7960, 469.0920", \
"362.7280, 364.4560, 367.9120, 374.8240, 388.6480, 416.2960, 471.5920", \
"365.2280, 366.9560, 370.4120, 377.3240, 391.1480, 418.7960, 474.0920", \
"367.7280, 369.4560, 372.9120, 379.8240, 393.6480, 421.2960, 476.5920", \
"372.7280, 374.4560, 377.9120, 384.8240, 398.6480, 426.2960, 481.5920", \
"377.7280, 379.4560, 382.9120, 389.8240, 403.6480, 431.2960, 486.5920");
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
