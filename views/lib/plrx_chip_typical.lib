/* plrx_chip at the typical corner, written by flow/views.tcl and scripts/liberty_arcs.py (make views) */
library (plrx_chip_typical) {
  comment : "plrx_chip at the typical corner, func mode, scan outputs from shift; written by flow/views.tcl and scripts/liberty_arcs.py";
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
  nom_temperature                : 25.0;
  nom_voltage                    : 1.20;
  voltage_map (IOVDD, 3.3);
  voltage_map (IOVSS, 0);
  voltage_map (VDD, 1.2);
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
      capacitance : 0.2416;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.72336");
        }
        cell_fall(scalar) {
          values("1.13892");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.04047");
        }
        cell_fall(scalar) {
          values("1.40597");
        }
      }
    }
    pin("clk") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      clock : true;
      capacitance : 0.2416;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.97815");
        }
        cell_fall(scalar) {
          values("1.27389");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.18802");
        }
        cell_fall(scalar) {
          values("0.84021");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.27752");
        }
        cell_fall(scalar) {
          values("1.58340");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.20340");
        }
        cell_fall(scalar) {
          values("0.85683");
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
          values("3.79730,4.23323,4.66748,5.09989,6.39641,7.69276");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("1.10111,1.98820,2.88436,3.78354,6.48440,9.18536");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("3.21951,3.64663,4.07463,4.50130,5.78241,7.06559");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("1.00444,1.82541,2.65451,3.48593,5.98461,8.47951");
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
          values("3.72415,4.01831,4.48573,4.70654,5.03523,5.36091");
        }
        rise_transition(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("0.51098,0.94337,1.79284,2.22663,2.88483,3.54952");
        }
        cell_fall(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("3.30042,3.53707,3.94741,4.15278,4.46170,4.77347");
        }
        fall_transition(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("0.61148,0.93646,1.67657,2.06617,2.66233,3.26849");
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
          values("3.77891, 4.08796, 4.57875, 4.81017, 4.92529, 5.15553, 5.49765");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.46086, 3.70901, 4.14073, 4.35595, 4.46405, 4.68024, 5.00757");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.45861, 0.70195, 1.25742, 1.54962, 1.69866, 1.99674, 2.45137");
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
          values("3.76958, 4.07851, 4.56954, 4.80127, 4.91631, 5.14640, 5.48844");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.47530, 3.72324, 4.15551, 4.37047, 4.47855, 4.69471, 5.02202");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.45861, 0.70171, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2416;
      timing() {
        related_pin : "adc_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.60998");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.17997");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2416;
    }
    pin("spi_cs_n") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2416;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.78480");
        }
        fall_constraint(scalar) {
          values("0.42687");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.71162");
        }
        fall_constraint(scalar) {
          values("-0.33480");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : setup_rising;
        fall_constraint(scalar) {
          values("0.48866");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : hold_rising;
        fall_constraint(scalar) {
          values("-0.21833");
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
          values("3.11424, 3.42294, 3.91374, 4.14599, 4.26096, 4.49091, 4.83273");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.38323, 0.70753, 1.34463, 1.67001, 1.83455, 2.16363, 2.66214");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("2.71060, 2.95906, 3.39020, 3.60555, 3.71357, 3.92961, 4.25725");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.45864, 0.70237, 1.25743, 1.54963, 1.69873, 1.99692, 2.45148");
        }
      }
    }
    pin("spi_mosi") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2416;
      timing() {
        related_pin : "spi_sclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.19176");
        }
        fall_constraint(scalar) {
          values("0.19931");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.41024");
        }
        fall_constraint(scalar) {
          values("0.07395");
        }
      }
    }
    pin("spi_sclk") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      clock : true;
      capacitance : 0.2416;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.54106");
        }
        cell_fall(scalar) {
          values("0.94069");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.78911");
        }
        cell_fall(scalar) {
          values("1.17254");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2416;
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
      capacitance : 0.0000;
      pin("adc_data[11]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.23756");
          }
          fall_constraint(scalar) {
            values("0.17141");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.45198");
          }
          fall_constraint(scalar) {
            values("0.09920");
          }
        }
      }
      pin("adc_data[10]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.25123");
          }
          fall_constraint(scalar) {
            values("0.15579");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.46653");
          }
          fall_constraint(scalar) {
            values("0.11601");
          }
        }
      }
      pin("adc_data[9]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.27090");
          }
          fall_constraint(scalar) {
            values("0.13360");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.48219");
          }
          fall_constraint(scalar) {
            values("0.13339");
          }
        }
      }
      pin("adc_data[8]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.26551");
          }
          fall_constraint(scalar) {
            values("0.13916");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.47701");
          }
          fall_constraint(scalar) {
            values("0.12813");
          }
        }
      }
      pin("adc_data[7]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.22989");
          }
          fall_constraint(scalar) {
            values("0.17722");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.44168");
          }
          fall_constraint(scalar) {
            values("0.09065");
          }
        }
      }
      pin("adc_data[6]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.24899");
          }
          fall_constraint(scalar) {
            values("0.15593");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.45896");
          }
          fall_constraint(scalar) {
            values("0.10991");
          }
        }
      }
      pin("adc_data[5]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.26701");
          }
          fall_constraint(scalar) {
            values("0.13632");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.47474");
          }
          fall_constraint(scalar) {
            values("0.12701");
          }
        }
      }
      pin("adc_data[4]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.25308");
          }
          fall_constraint(scalar) {
            values("0.15228");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.46431");
          }
          fall_constraint(scalar) {
            values("0.11513");
          }
        }
      }
      pin("adc_data[3]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.24740");
          }
          fall_constraint(scalar) {
            values("0.15832");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.45705");
          }
          fall_constraint(scalar) {
            values("0.10721");
          }
        }
      }
      pin("adc_data[2]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.21933");
          }
          fall_constraint(scalar) {
            values("0.19075");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.43377");
          }
          fall_constraint(scalar) {
            values("0.08051");
          }
        }
      }
      pin("adc_data[1]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.20542");
          }
          fall_constraint(scalar) {
            values("0.20425");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.41913");
          }
          fall_constraint(scalar) {
            values("0.06563");
          }
        }
      }
      pin("adc_data[0]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.19371");
          }
          fall_constraint(scalar) {
            values("0.21629");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.41057");
          }
          fall_constraint(scalar) {
            values("0.05697");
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
            values("3.74948, 4.05842, 4.54943, 4.78115, 4.89619, 5.12628, 5.46833");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.45238, 3.70034, 4.13255, 4.34754, 4.45562, 4.67178, 4.99910");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70173, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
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
            values("3.76689, 4.07583, 4.56686, 4.79859, 4.91363, 5.14371, 5.48576");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.47273, 3.72066, 4.15294, 4.36789, 4.47597, 4.69213, 5.01944");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70170, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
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
            values("3.76585, 4.07478, 4.56582, 4.79755, 4.91259, 5.14267, 5.48472");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.47203, 3.71996, 4.15225, 4.36720, 4.47528, 4.69144, 5.01875");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70169, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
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
            values("3.76640, 4.07533, 4.56637, 4.79810, 4.91314, 5.14322, 5.48527");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.47244, 3.72038, 4.15266, 4.36761, 4.47569, 4.69185, 5.01916");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70170, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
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
            values("3.57190, 3.88060, 4.37214, 4.60454, 4.71942, 4.94917, 5.29105");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34462, 1.66992, 1.83448, 2.16362, 2.66213");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.33088, 3.57850, 4.01116, 4.22620, 4.33425, 4.55033, 4.87763");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70134, 1.25723, 1.54962, 1.69866, 1.99674, 2.45136");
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
            values("3.66689, 3.97572, 4.46700, 4.69906, 4.81402, 5.04394, 5.38590");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34462, 1.66992, 1.83449, 2.16362, 2.66214");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.39979, 3.64753, 4.08029, 4.29502, 4.40308, 4.61921, 4.94651");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70148, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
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
            values("3.78213, 4.09111, 4.58205, 4.81366, 4.92873, 5.15887, 5.50095");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.47851, 3.72651, 4.15860, 4.37365, 4.48173, 4.69790, 5.02522");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70178, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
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
            values("3.81313, 4.12218, 4.61297, 4.84439, 4.95951, 5.18974, 5.53186");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.38323, 0.70753, 1.34463, 1.66993, 1.83449, 2.16362, 2.66214");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.49355, 3.74168, 4.17346, 4.38865, 4.49675, 4.71294, 5.04027");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.45861, 0.70193, 1.25742, 1.54962, 1.69866, 1.99674, 2.45136");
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
        capacitance : 0.2416;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.42341");
          }
          fall_constraint(scalar) {
            values("-0.05478");
          }
        }
      }
      pin("scan_in[2]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.73410");
          }
          fall_constraint(scalar) {
            values("-0.36256");
          }
        }
      }
      pin("scan_in[1]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.75599");
          }
          fall_constraint(scalar) {
            values("-0.38464");
          }
        }
      }
      pin("scan_in[0]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2416;
        timing() {
          related_pin : "clk";
          timing_type : setup_falling;
          rise_constraint(scalar) {
            values("-0.81255");
          }
          fall_constraint(scalar) {
            values("-0.43959");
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
            values("3.97546, 4.43316, 4.88873, 5.34250, 6.70448, 8.06552");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82581, 1.49115, 2.16325, 2.83765, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.54415, 3.99292, 4.44169, 4.89006, 6.23583, 7.58227");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36903, 1.99087, 2.61444, 4.48845, 6.35963");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("4.82055, 5.27825, 5.73383, 6.18760, 7.54958, 8.91062");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82581, 1.49115, 2.16325, 2.83765, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("4.82027, 5.26903, 5.71780, 6.16618, 7.51195, 8.85838");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36903, 1.99087, 2.61444, 4.48845, 6.35963");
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
            values("4.53578, 4.99353, 5.44953, 5.90357, 7.26486, 8.62603");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82583, 1.49115, 2.16327, 2.83766, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.83007, 4.27855, 4.72790, 5.17592, 6.52110, 7.86842");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36906, 1.99089, 2.61445, 4.48846, 6.35963");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("4.16983, 4.62758, 5.08358, 5.53762, 6.89891, 8.26008");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82583, 1.49115, 2.16327, 2.83766, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.84882, 4.29730, 4.74665, 5.19468, 6.53985, 7.88718");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36906, 1.99089, 2.61445, 4.48846, 6.35963");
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
            values("4.13237, 4.59004, 5.04582, 5.49980, 6.86137, 8.22255");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82582, 1.49115, 2.16327, 2.83766, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.55620, 4.00467, 4.45422, 4.90220, 6.24732, 7.59469");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36904, 1.99087, 2.61445, 4.48846, 6.35963");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("5.21481, 5.67249, 6.12827, 6.58224, 7.94381, 9.30500");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82582, 1.49115, 2.16327, 2.83766, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("5.04610, 5.49456, 5.94412, 6.39210, 7.73722, 9.08459");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36904, 1.99087, 2.61445, 4.48846, 6.35963");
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
            values("4.01716, 4.47483, 4.93060, 5.38457, 6.74615, 8.10734");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82582, 1.49115, 2.16327, 2.83766, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.45837, 3.90684, 4.35639, 4.80437, 6.14950, 7.49686");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36904, 1.99087, 2.61445, 4.48846, 6.35963");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.69173, 4.14940, 4.60517, 5.05915, 6.42073, 7.78192");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.82582, 1.49115, 2.16327, 2.83766, 4.86330, 6.88902");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.48534, 3.93380, 4.38336, 4.83134, 6.17646, 7.52382");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.75333, 1.36904, 1.99087, 2.61445, 4.48846, 6.35963");
          }
        }
      }
    }
  }
}
