/* plrx_chip at the slow corner, written by flow/views.tcl and scripts/liberty_arcs.py (make views) */
library (plrx_chip_slow) {
  comment : "plrx_chip at the slow corner, func mode, scan outputs from shift; written by flow/views.tcl and scripts/liberty_arcs.py";
  delay_model                    : table_lookup;
  simulation                     : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit             : 1pW;
  current_unit                   : "1uA";
  pulling_resistance_unit        : "1kohm";
  time_unit                      : "1ns";
  voltage_unit                   : "1v";
  library_features(report_delay_calculation);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.0;
  nom_process                    : 1.0;
  nom_temperature                : 125.0;
  nom_voltage                    : 1.08;
  voltage_map (IOVDD, 3);
  voltage_map (IOVSS, 0);
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0);
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
  }
  lu_table_template(board_load_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
  }
  lu_table_template(board_load_2) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
  }
  type ("adc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
  }
  type ("llr_data") {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("plrx_chip") {
    area : 6303714.918;
    is_macro_cell : true;
    pg_pin(IOVDD) {
      pg_type : primary_power;
      voltage_name : "IOVDD";
    }
    pg_pin(IOVSS) {
      pg_type : primary_ground;
      voltage_name : "IOVSS";
    }
    pg_pin(VDD) {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin(VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("adc_clk") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      clock : true;
      capacitance : 0.2440;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.16006");
        }
        cell_fall(scalar) {
          values("1.82153");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.67416");
        }
        cell_fall(scalar) {
          values("2.25142");
        }
      }
    }
    pin("clk") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      clock : true;
      capacitance : 0.2440;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.53665");
        }
        cell_fall(scalar) {
          values("2.00997");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.88600");
        }
        cell_fall(scalar) {
          values("1.33842");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("2.01827");
        }
        cell_fall(scalar) {
          values("2.49881");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.90545");
        }
        cell_fall(scalar) {
          values("1.35961");
        }
      }
    }
    pin("irq") {
      direction : output;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("6.37634,7.04546,7.71305,8.37517,10.37176,12.36517");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("1.69855,3.06721,4.44868,5.83537,10.00082,14.16582");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("5.68168,6.34087,7.00050,7.66000,9.64035,11.62162");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("1.58856,2.87635,4.17896,5.48369,9.40627,13.32840");
        }
      }
    }
    pin("llr_clk") {
      direction : output;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : falling_edge;
        cell_rise(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("6.22661,6.66953,7.38400,7.72366,8.22621,8.72698");
        }
        rise_transition(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("0.77062,1.42780,2.74079,3.41009,4.42588,5.45083");
        }
        cell_fall(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("5.83466,6.19712,6.83428,7.15162,7.63039,8.11481");
        }
        fall_transition(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("0.91380,1.43507,2.61240,3.23079,4.17371,5.13018");
        }
      }
    }
    pin("llr_sos") {
      direction : output;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.0000;
      timing() {
        related_pin : "llr_clk";
        timing_type : rising_edge;
        cell_rise(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.57113, 4.03634, 4.78655, 5.14312, 5.31897, 5.67067, 6.19702");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.33052, 3.71106, 4.38002, 4.71306, 4.88066, 5.21584, 5.72469");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.68535, 1.07626, 1.95928, 2.42309, 2.65882, 3.13028, 3.84736");
        }
      }
    }
    pin("llr_valid") {
      direction : output;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.0000;
      timing() {
        related_pin : "llr_clk";
        timing_type : rising_edge;
        cell_rise(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.52296, 3.98825, 4.73849, 5.09496, 5.27078, 5.62240, 6.14929");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.33760, 3.71810, 4.38701, 4.71990, 4.88752, 5.22275, 5.73178");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.68535, 1.07622, 1.95926, 2.42309, 2.65882, 3.13028, 3.84711");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2440;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.25752");
        }
      }
      timing() {
        related_pin : "adc_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.00566");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2440;
    }
    pin("spi_cs_n") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2440;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("1.24372");
        }
        fall_constraint(scalar) {
          values("0.67522");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.12860");
        }
        fall_constraint(scalar) {
          values("-0.53044");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : setup_rising;
        fall_constraint(scalar) {
          values("0.80718");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : hold_rising;
        fall_constraint(scalar) {
          values("-0.38543");
        }
      }
    }
    pin("spi_miso") {
      direction : output;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.0000;
      timing() {
        related_pin : "spi_sclk";
        timing_type : rising_edge;
        cell_rise(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("5.20366, 5.66814, 6.41845, 6.77492, 6.95086, 7.30274, 7.82845");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.57796, 1.07085, 2.05559, 2.55757, 2.81152, 3.31941, 4.08812");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("4.83256, 5.21321, 5.88225, 6.21557, 6.38315, 6.71831, 7.22675");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.68539, 1.07637, 1.95934, 2.42310, 2.65883, 3.13029, 3.84790");
        }
      }
    }
    pin("spi_mosi") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2440;
      timing() {
        related_pin : "spi_sclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.29218");
        }
        fall_constraint(scalar) {
          values("0.33672");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.64137");
        }
        fall_constraint(scalar) {
          values("0.10389");
        }
      }
    }
    pin("spi_sclk") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      clock : true;
      capacitance : 0.2440;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.86091");
        }
        cell_fall(scalar) {
          values("1.50490");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.25176");
        }
        cell_fall(scalar) {
          values("1.86711");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2440;
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
      capacitance : 0.0000;
      pin("adc_data[11]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.40000");
          }
          fall_constraint(scalar) {
            values("0.26365");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.74454");
          }
          fall_constraint(scalar) {
            values("0.17327");
          }
        }
      }
      pin("adc_data[10]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.42093");
          }
          fall_constraint(scalar) {
            values("0.23969");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.76694");
          }
          fall_constraint(scalar) {
            values("0.19980");
          }
        }
      }
      pin("adc_data[9]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.45332");
          }
          fall_constraint(scalar) {
            values("0.20002");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.79278");
          }
          fall_constraint(scalar) {
            values("0.23098");
          }
        }
      }
      pin("adc_data[8]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.44402");
          }
          fall_constraint(scalar) {
            values("0.20979");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.78408");
          }
          fall_constraint(scalar) {
            values("0.22186");
          }
        }
      }
      pin("adc_data[7]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.39478");
          }
          fall_constraint(scalar) {
            values("0.26614");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.73634");
          }
          fall_constraint(scalar) {
            values("0.16776");
          }
        }
      }
      pin("adc_data[6]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.42555");
          }
          fall_constraint(scalar) {
            values("0.22908");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.76421");
          }
          fall_constraint(scalar) {
            values("0.20132");
          }
        }
      }
      pin("adc_data[5]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.45423");
          }
          fall_constraint(scalar) {
            values("0.19606");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.78903");
          }
          fall_constraint(scalar) {
            values("0.22987");
          }
        }
      }
      pin("adc_data[4]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.43123");
          }
          fall_constraint(scalar) {
            values("0.22418");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.77166");
          }
          fall_constraint(scalar) {
            values("0.20893");
          }
        }
      }
      pin("adc_data[3]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.42129");
          }
          fall_constraint(scalar) {
            values("0.23509");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.75918");
          }
          fall_constraint(scalar) {
            values("0.19465");
          }
        }
      }
      pin("adc_data[2]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.37701");
          }
          fall_constraint(scalar) {
            values("0.28848");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.72227");
          }
          fall_constraint(scalar) {
            values("0.15032");
          }
        }
      }
      pin("adc_data[1]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.35503");
          }
          fall_constraint(scalar) {
            values("0.31056");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.69939");
          }
          fall_constraint(scalar) {
            values("0.12636");
          }
        }
      }
      pin("adc_data[0]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.33574");
          }
          fall_constraint(scalar) {
            values("0.33220");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.68501");
          }
          fall_constraint(scalar) {
            values("0.11078");
          }
        }
      }
    }
    bus("llr_data") {
      bus_type : llr_data;
      direction : output;
      capacitance : 0.0000;
      pin("llr_data[7]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.48906, 3.95435, 4.70460, 5.06107, 5.23689, 5.58852, 6.11538");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.30142, 3.68192, 4.35083, 4.68373, 4.85135, 5.18658, 5.69560");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68535, 1.07622, 1.95926, 2.42309, 2.65882, 3.13028, 3.84712");
          }
        }
      }
      pin("llr_data[6]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.51951, 3.98480, 4.73505, 5.09152, 5.26733, 5.61896, 6.14585");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.33437, 3.71487, 4.38378, 4.71667, 4.88428, 5.21951, 5.72855");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68535, 1.07622, 1.95926, 2.42309, 2.65882, 3.13028, 3.84710");
          }
        }
      }
      pin("llr_data[5]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.51787, 3.98316, 4.73340, 5.08988, 5.26569, 5.61732, 6.14421");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.33333, 3.71383, 4.38274, 4.71563, 4.88325, 5.21848, 5.72751");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68535, 1.07622, 1.95926, 2.42308, 2.65882, 3.13028, 3.84710");
          }
        }
      }
      pin("llr_data[4]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.51867, 3.98396, 4.73421, 5.09068, 5.26649, 5.61812, 6.14501");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.33390, 3.71440, 4.38331, 4.71619, 4.88381, 5.21904, 5.72808");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68535, 1.07622, 1.95926, 2.42309, 2.65882, 3.13028, 3.84710");
          }
        }
      }
      pin("llr_data[3]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.20864, 3.67391, 4.42425, 4.78065, 4.95649, 5.30817, 5.83492");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07066, 2.05558, 2.55747, 2.81145, 3.31940, 4.08811");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.10431, 3.48456, 4.15381, 4.48648, 4.65434, 4.99007, 5.49842");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68512, 1.07620, 1.95922, 2.42308, 2.65881, 3.13027, 3.84658");
          }
        }
      }
      pin("llr_data[2]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.36702, 3.83236, 4.58263, 4.93904, 5.11483, 5.46641, 5.99365");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07084, 2.05559, 2.55756, 2.81151, 3.31940, 4.08812");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.21871, 3.59914, 4.26812, 4.60092, 4.76861, 5.10398, 5.61287");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68529, 1.07620, 1.95925, 2.42308, 2.65881, 3.13027, 3.84692");
          }
        }
      }
      pin("llr_data[1]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.54376, 4.00903, 4.75926, 5.11576, 5.29159, 5.64324, 6.16997");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.34247, 3.72298, 4.39191, 4.72484, 4.89245, 5.22767, 5.73665");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68535, 1.07623, 1.95927, 2.42309, 2.65882, 3.13028, 3.84718");
          }
        }
      }
      pin("llr_data[0]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "llr_clk";
          timing_type : rising_edge;
          cell_rise(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.59800, 4.06323, 4.81345, 5.17000, 5.34584, 5.69753, 6.22399");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.57796, 1.07085, 2.05559, 2.55756, 2.81151, 3.31941, 4.08812");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.36888, 3.74941, 4.41836, 4.75136, 4.91896, 5.25416, 5.76305");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.68535, 1.07625, 1.95927, 2.42309, 2.65882, 3.13028, 3.84729");
          }
        }
      }
    }
    bus("scan_in") {
      bus_type : scan_in;
      direction : input;
      capacitance : 0.0000;
      pin("scan_in[3]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.65023");
          }
          fall_constraint(scalar) {
            values("-0.06774");
          }
        }
      }
      pin("scan_in[2]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-1.14463");
          }
          fall_constraint(scalar) {
            values("-0.55525");
          }
        }
      }
      pin("scan_in[1]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-1.17597");
          }
          fall_constraint(scalar) {
            values("-0.58140");
          }
        }
      }
      pin("scan_in[0]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2440;
        timing() {
          related_pin : "clk";
          timing_type : setup_falling;
          rise_constraint(scalar) {
            values("-1.26273");
          }
          fall_constraint(scalar) {
            values("-0.66288");
          }
        }
      }
    }
    bus("scan_out") {
      bus_type : scan_out;
      direction : output;
      capacitance : 0.0000;
      pin("scan_out[3]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.67507, 7.37751, 8.07796, 8.77483, 10.87001, 12.96311");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30040, 3.33650, 4.37652, 7.50055, 10.62430");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.23984, 6.93228, 7.62475, 8.31752, 10.39656, 12.47713");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19141, 2.15726, 3.13421, 4.11275, 7.05470, 9.99624");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("8.08581, 8.78825, 9.48870, 10.18556, 12.28075, 14.37385");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30040, 3.33650, 4.37652, 7.50055, 10.62430");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("8.39082, 9.08326, 9.77573, 10.46851, 12.54755, 14.62812");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19141, 2.15726, 3.13421, 4.11275, 7.05470, 9.99624");
          }
        }
      }
      pin("scan_out[2]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("7.65029, 8.35285, 9.05376, 9.74919, 11.84549, 13.93857");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30041, 3.33651, 4.37653, 7.50062, 10.62437");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.77118, 7.46332, 8.15594, 8.84841, 10.92776, 13.00808");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19142, 2.15726, 3.13422, 4.11277, 7.05470, 9.99630");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("7.02246, 7.72503, 8.42593, 9.12136, 11.21766, 13.31074");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30041, 3.33651, 4.37653, 7.50062, 10.62437");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.81924, 7.51138, 8.20400, 8.89648, 10.97583, 13.05615");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19142, 2.15726, 3.13422, 4.11277, 7.05470, 9.99630");
          }
        }
      }
      pin("scan_out[1]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.93765, 7.64028, 8.34150, 9.03594, 11.13283, 13.22592");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30041, 3.33651, 4.37653, 7.50060, 10.62435");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.25635, 6.94859, 7.64116, 8.33373, 10.41299, 12.49340");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19142, 2.15726, 3.13422, 4.11276, 7.05470, 9.99628");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("8.71760, 9.42023, 10.12145, 10.81589, 12.91278, 15.00587");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30041, 3.33651, 4.37653, 7.50060, 10.62435");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("8.75869, 9.45093, 10.14350, 10.83607, 12.91533, 14.99574");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19142, 2.15726, 3.13422, 4.11276, 7.05470, 9.99628");
          }
        }
      }
      pin("scan_out[0]") {
        direction : output;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.0000;
        timing() {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.73120, 7.43384, 8.13509, 8.82943, 10.92639, 13.01948");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30041, 3.33651, 4.37653, 7.50060, 10.62435");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.08494, 6.77718, 7.46975, 8.16233, 10.24158, 12.32199");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19142, 2.15726, 3.13422, 4.11276, 7.05470, 9.99628");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.23819, 6.94083, 7.64208, 8.33642, 10.43338, 12.52647");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.27391, 2.30041, 3.33651, 4.37653, 7.50060, 10.62435");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("6.20494, 6.89719, 7.58975, 8.28233, 10.36158, 12.44200");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("1.19142, 2.15726, 3.13422, 4.11276, 7.05470, 9.99628");
          }
        }
      }
    }
  }
}
