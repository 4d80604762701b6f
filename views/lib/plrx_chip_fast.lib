/* plrx_chip at the fast corner, written by flow/views.tcl and scripts/liberty_arcs.py (make views) */
library (plrx_chip_fast) {
  comment : "plrx_chip at the fast corner, func mode, scan outputs from shift; written by flow/views.tcl and scripts/liberty_arcs.py";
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
  nom_temperature                : -40.0;
  nom_voltage                    : 1.32;
  voltage_map (IOVDD, 3.6);
  voltage_map (IOVSS, 0);
  voltage_map (VDD, 1.32);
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
      capacitance : 0.2399;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.46678");
        }
        cell_fall(scalar) {
          values("0.71468");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.67394");
        }
        cell_fall(scalar) {
          values("0.89102");
        }
      }
    }
    pin("clk") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      clock : true;
      capacitance : 0.2399;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.64909");
        }
        cell_fall(scalar) {
          values("0.81713");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.75522");
        }
        cell_fall(scalar) {
          values("0.55080");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.84188");
        }
        cell_fall(scalar) {
          values("1.02316");
        }
      }
      timing() {
        timing_sense : negative_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.76941");
        }
        cell_fall(scalar) {
          values("0.56441");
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
          values("2.45724,2.76130,3.06415,3.36556,4.26923,5.17231");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("0.77233,1.39281,2.01986,2.64892,4.54034,6.42997");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("2.05724,2.36325,2.66968,2.97655,3.89596,4.81673");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000,  3.00000,  4.00000,  7.00000,  10.00000");
          values("0.70886,1.29162,1.87890,2.46886,4.23865,6.00899");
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
          values("2.42604,2.63903,2.97108,3.12565,3.35586,3.58357");
        }
        rise_transition(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("0.37363,0.68158,1.27527,1.57743,2.03677,2.50053");
        }
        cell_fall(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("2.07717,2.24748,2.54141,2.68607,2.90727,3.12958");
        }
        fall_transition(template_1) {
          index_1("1.00000,  3.00000,  7.00000,  9.00000,  12.00000,  15.00000");
          values("0.45637,0.68122,1.19942,1.47312,1.89509,2.32472");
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
          values("3.93858, 4.16197, 4.51073, 4.67305, 4.75363, 4.91479, 5.15382");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.27995, 0.51119, 0.95645, 1.18303, 1.29787, 1.52757, 1.87539");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.63259, 3.81129, 4.11975, 4.27212, 4.34943, 4.50406, 4.73757");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.34227, 0.51087, 0.89956, 1.10470, 1.21024, 1.42132, 1.74354");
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
          values("3.94535, 4.16865, 4.51745, 4.67977, 4.76035, 4.92152, 5.16053");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.27986, 0.51119, 0.95645, 1.18301, 1.29786, 1.52757, 1.87539");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("3.65171, 3.83042, 4.13891, 4.29126, 4.36853, 4.52308, 4.75680");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.34226, 0.51087, 0.89956, 1.10469, 1.21023, 1.42132, 1.74350");
        }
      }
    }
    pin("rst_n") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2399;
      timing() {
        related_pin : "adc_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.37714");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.13249");
        }
      }
    }
    pin("scan_en") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2399;
    }
    pin("spi_cs_n") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2399;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.52065");
        }
        fall_constraint(scalar) {
          values("0.31425");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.46778");
        }
        fall_constraint(scalar) {
          values("-0.25379");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : setup_rising;
        fall_constraint(scalar) {
          values("0.29085");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : hold_rising;
        fall_constraint(scalar) {
          values("-0.11528");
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
          values("2.08336, 2.30725, 2.65580, 2.81809, 2.89865, 3.05978, 3.29893");
        }
        rise_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.28049, 0.51119, 0.95645, 1.18312, 1.29794, 1.52758, 1.87540");
        }
        cell_fall(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("1.73133, 1.91030, 2.21910, 2.37045, 2.44799, 2.60308, 2.83641");
        }
        fall_transition(board_load_1) {
          index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
          values("0.34227, 0.51097, 0.89957, 1.10500, 1.21044, 1.42132, 1.74354");
        }
      }
    }
    pin("spi_mosi") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2399;
      timing() {
        related_pin : "spi_sclk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.12515");
        }
        fall_constraint(scalar) {
          values("0.09573");
        }
      }
      timing() {
        related_pin : "spi_sclk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("0.27029");
        }
        fall_constraint(scalar) {
          values("0.07571");
        }
      }
    }
    pin("spi_sclk") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      clock : true;
      capacitance : 0.2399;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.35090");
        }
        cell_fall(scalar) {
          values("0.58899");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.51694");
        }
        cell_fall(scalar) {
          values("0.74494");
        }
      }
    }
    pin("test_mode") {
      direction : input;
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      capacitance : 0.2399;
    }
    bus("adc_data") {
      bus_type : adc_data;
      direction : input;
      capacitance : 0.0000;
      pin("adc_data[11]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.13087");
          }
          fall_constraint(scalar) {
            values("0.09827");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.27385");
          }
          fall_constraint(scalar) {
            values("0.07362");
          }
        }
      }
      pin("adc_data[10]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.13888");
          }
          fall_constraint(scalar) {
            values("0.08847");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.28246");
          }
          fall_constraint(scalar) {
            values("0.08425");
          }
        }
      }
      pin("adc_data[9]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.15031");
          }
          fall_constraint(scalar) {
            values("0.07458");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.29141");
          }
          fall_constraint(scalar) {
            values("0.09503");
          }
        }
      }
      pin("adc_data[8]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.14710");
          }
          fall_constraint(scalar) {
            values("0.07810");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.28831");
          }
          fall_constraint(scalar) {
            values("0.09165");
          }
        }
      }
      pin("adc_data[7]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.12241");
          }
          fall_constraint(scalar) {
            values("0.10517");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.26333");
          }
          fall_constraint(scalar) {
            values("0.06455");
          }
        }
      }
      pin("adc_data[6]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.13375");
          }
          fall_constraint(scalar) {
            values("0.09162");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.27356");
          }
          fall_constraint(scalar) {
            values("0.07680");
          }
        }
      }
      pin("adc_data[5]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.14441");
          }
          fall_constraint(scalar) {
            values("0.07968");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.28304");
          }
          fall_constraint(scalar) {
            values("0.08732");
          }
        }
      }
      pin("adc_data[4]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.13647");
          }
          fall_constraint(scalar) {
            values("0.08931");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.27722");
          }
          fall_constraint(scalar) {
            values("0.08031");
          }
        }
      }
      pin("adc_data[3]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.13284");
          }
          fall_constraint(scalar) {
            values("0.09298");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.27269");
          }
          fall_constraint(scalar) {
            values("0.07542");
          }
        }
      }
      pin("adc_data[2]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.11661");
          }
          fall_constraint(scalar) {
            values("0.11327");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.25927");
          }
          fall_constraint(scalar) {
            values("0.05876");
          }
        }
      }
      pin("adc_data[1]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.10832");
          }
          fall_constraint(scalar) {
            values("0.12313");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.25051");
          }
          fall_constraint(scalar) {
            values("0.04812");
          }
        }
      }
      pin("adc_data[0]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.10111");
          }
          fall_constraint(scalar) {
            values("0.13113");
          }
        }
        timing() {
          related_pin : "adc_clk";
          timing_type : hold_rising;
          rise_constraint(scalar) {
            values("0.24528");
          }
          fall_constraint(scalar) {
            values("0.04240");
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
            values("3.93222, 4.15554, 4.50433, 4.66665, 4.74723, 4.90839, 5.14741");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27988, 0.51119, 0.95645, 1.18301, 1.29787, 1.52757, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.63753, 3.81624, 4.12470, 4.27708, 4.35437, 4.50895, 4.74257");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34227, 0.51087, 0.89956, 1.10469, 1.21023, 1.42132, 1.74352");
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
            values("3.94336, 4.16667, 4.51546, 4.67779, 4.75837, 4.91953, 5.15855");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27986, 0.51119, 0.95645, 1.18301, 1.29786, 1.52757, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.64986, 3.82857, 4.13705, 4.28940, 4.36668, 4.52124, 4.75494");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34226, 0.51087, 0.89956, 1.10469, 1.21023, 1.42132, 1.74350");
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
            values("3.94269, 4.16599, 4.51479, 4.67711, 4.75770, 4.91886, 5.15788");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27986, 0.51119, 0.95645, 1.18301, 1.29786, 1.52757, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.64935, 3.82806, 4.13655, 4.28890, 4.36618, 4.52073, 4.75444");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34226, 0.51087, 0.89956, 1.10469, 1.21023, 1.42132, 1.74350");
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
            values("3.94308, 4.16638, 4.51517, 4.67750, 4.75808, 4.91924, 5.15826");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27986, 0.51119, 0.95645, 1.18301, 1.29786, 1.52757, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.64966, 3.82838, 4.13686, 4.28921, 4.36649, 4.52104, 4.75475");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34226, 0.51087, 0.89956, 1.10469, 1.21023, 1.42132, 1.74350");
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
            values("3.82467, 4.04837, 4.39702, 4.55952, 4.64000, 4.80096, 5.04007");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27979, 0.51119, 0.95644, 1.18299, 1.29781, 1.52745, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.55545, 3.73432, 4.04305, 4.19496, 4.27208, 4.42631, 4.66124");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34219, 0.51087, 0.89956, 1.10468, 1.21023, 1.42131, 1.74322");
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
            values("3.87834, 4.10177, 4.45052, 4.61292, 4.69346, 4.85455, 5.09359");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27979, 0.51119, 0.95644, 1.18300, 1.29784, 1.52752, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.59649, 3.77530, 4.08394, 4.23602, 4.31320, 4.46756, 4.70200");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34222, 0.51087, 0.89956, 1.10469, 1.21023, 1.42131, 1.74333");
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
            values("3.95201, 4.17537, 4.52414, 4.68646, 4.76704, 4.92820, 5.16723");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27991, 0.51119, 0.95645, 1.18302, 1.29787, 1.52757, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.65354, 3.83223, 4.14068, 4.29309, 4.37039, 4.52500, 4.75852");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34227, 0.51087, 0.89956, 1.10469, 1.21023, 1.42132, 1.74354");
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
            values("3.96872, 4.19215, 4.54089, 4.70321, 4.78378, 4.94494, 5.18398");
          }
          rise_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.27999, 0.51119, 0.95645, 1.18303, 1.29788, 1.52757, 1.87539");
          }
          cell_fall(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("3.66218, 3.84091, 4.14940, 4.30168, 4.37901, 4.53368, 4.76717");
          }
          fall_transition(board_load_1) {
            index_1("1.00000, 3.00000, 7.00000, 9.00000, 10.00000, 12.00000, 15.00000");
            values("0.34227, 0.51088, 0.89957, 1.10473, 1.21026, 1.42132, 1.74354");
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
        capacitance : 0.2399;
        timing() {
          related_pin : "adc_clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.27829");
          }
          fall_constraint(scalar) {
            values("-0.06583");
          }
        }
      }
      pin("scan_in[2]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.48627");
          }
          fall_constraint(scalar) {
            values("-0.27178");
          }
        }
      }
      pin("scan_in[1]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(scalar) {
            values("-0.50010");
          }
          fall_constraint(scalar) {
            values("-0.28866");
          }
        }
      }
      pin("scan_in[0]") {
        direction : input;
        related_power_pin : "IOVDD";
        related_ground_pin : "IOVSS";
        capacitance : 0.2399;
        timing() {
          related_pin : "clk";
          timing_type : setup_falling;
          rise_constraint(scalar) {
            values("-0.51431");
          }
          fall_constraint(scalar) {
            values("-0.30230");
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
            values("2.59843, 2.91776, 3.23562, 3.55232, 4.50107, 5.44924");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04460, 1.51489, 1.98667, 3.40525, 4.82247");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.26444, 2.58577, 2.90743, 3.22973, 4.19512, 5.16192");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53154, 0.96858, 1.40914, 1.85121, 3.17882, 4.50674");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.11747, 3.43679, 3.75466, 4.07136, 5.02011, 5.96828");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04460, 1.51489, 1.98667, 3.40525, 4.82247");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.01296, 3.33430, 3.65596, 3.97826, 4.94364, 5.91045");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53154, 0.96858, 1.40914, 1.85121, 3.17882, 4.50674");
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
            values("2.88972, 3.20898, 3.52698, 3.84345, 4.79232, 5.74055");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04461, 1.51489, 1.98669, 3.40525, 4.82248");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.42387, 2.74519, 3.06695, 3.38914, 4.35453, 5.32135");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53165, 0.96871, 1.40917, 1.85166, 3.17898, 4.50674");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.66266, 2.98192, 3.29992, 3.61639, 4.56525, 5.51349");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04461, 1.51489, 1.98669, 3.40525, 4.82248");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.40274, 2.72406, 3.04581, 3.36801, 4.33340, 5.30022");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53165, 0.96871, 1.40917, 1.85166, 3.17898, 4.50674");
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
            values("2.67000, 2.98929, 3.30724, 3.62379, 4.57261, 5.52083");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04460, 1.51489, 1.98669, 3.40525, 4.82247");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.26613, 2.58740, 2.90910, 3.23146, 4.19670, 5.16355");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53160, 0.96871, 1.40915, 1.85143, 3.17898, 4.50674");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.34875, 3.66804, 3.98599, 4.30254, 5.25136, 6.19958");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04460, 1.51489, 1.98669, 3.40525, 4.82247");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("3.15951, 3.48077, 3.80247, 4.12484, 5.09007, 6.05693");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53160, 0.96871, 1.40915, 1.85143, 3.17898, 4.50674");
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
            values("2.60332, 2.92261, 3.24056, 3.55711, 4.50593, 5.45415");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04460, 1.51489, 1.98669, 3.40525, 4.82247");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.20263, 2.52390, 2.84561, 3.16796, 4.13321, 5.10006");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53160, 0.96871, 1.40916, 1.85146, 3.17898, 4.50674");
          }
        }
        timing() {
          related_pin : "scan_en";
          timing_sense : positive_unate;
          timing_type : combinational;
          cell_rise(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.36787, 2.68716, 3.00511, 3.32166, 4.27048, 5.21869");
          }
          rise_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.57925, 1.04460, 1.51489, 1.98669, 3.40525, 4.82247");
          }
          cell_fall(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("2.16570, 2.48697, 2.80867, 3.13102, 4.09627, 5.06312");
          }
          fall_transition(board_load_2) {
            index_1("1.00000, 2.00000, 3.00000, 4.00000, 7.00000, 10.00000");
            values("0.53160, 0.96871, 1.40916, 1.85146, 3.17898, 4.50674");
          }
        }
      }
    }
  }
}
