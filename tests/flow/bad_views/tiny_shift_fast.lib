/* Timing model of tiny from the shift constraints at the fast corner (FF), written by flow/views_model.tcl from tiny.v, then edited: */
/* the early clock-to-output of rdy is 5 ps under the block's own */
/* Early clock-to-output arcs are the groups with an sdf_cond. */
library (tiny_shift_fast) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  pulling_resistance_unit : "1kohm" ;
  input_threshold_pct_rise : 50 ;
  output_threshold_pct_rise : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  lu_table_template (check) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 ("0, 20, 40, 80") ;
    index_2 ("0, 20, 40, 80, 160, 320") ;
  }
  lu_table_template (delay) {
    variable_1 : input_net_transition ;
    variable_2 : total_output_net_capacitance ;
    index_1 ("0, 20, 40, 80") ;
    index_2 ("1.44, 2.16, 2.88, 4.32, 5.76, 8.64, 11.52, 17.28, 23.04, 34.56, 46.08, 69.12, 92.16") ;
  }
  lu_table_template (insertion) {
    variable_1 : input_net_transition ;
    index_1 ("0, 20, 40, 80") ;
  }
  type (bus_1_0) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
    downto : true ;
  }
  cell (tiny) {
    pin ("clk") {
      direction : input ;
      capacitance : 1.0764 ;
      clock : true ;
      timing () {
        timing_type : min_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (insertion) { values ("0.000, 0.000, 0.000, 0.000") ; }
        cell_fall (insertion) { values ("0.000, 0.000, 0.000, 0.000") ; }
      }
      timing () {
        timing_type : max_clock_tree_path ;
        timing_sense : positive_unate ;
        cell_rise (insertion) { values ("0.000, 0.000, 0.000, 0.000") ; }
        cell_fall (insertion) { values ("0.000, 0.000, 0.000, 0.000") ; }
      }
    }
    pin ("d") {
      direction : input ;
      capacitance : 1.2001 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (check) {
          values ("14.244, 19.689, 23.119, 27.821, 34.045, 37.100", \
                  "12.684, 17.058, 19.354, 22.190, 25.148, 27.284", \
                  "12.030, 16.801, 19.518, 23.046, 27.216, 29.692", \
                  "15.636, 20.010, 22.306, 25.142, 28.100, 30.236") ;
        }
        fall_constraint (check) {
          values ("14.105, 19.595, 23.314, 29.036, 37.731, 51.425", \
                  "11.450, 16.940, 20.659, 26.381, 35.076, 47.275", \
                  "6.278, 11.609, 15.163, 20.578, 28.782, 42.463", \
                  "6.330, 11.221, 14.320, 18.887, 25.734, 39.382") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (check) {
          values ("-9.810, -13.764, -15.836, -18.391, -21.047, -22.949", \
                  "-5.948, -9.902, -11.973, -14.529, -17.185, -19.086", \
                  "-9.132, -12.699, -14.362, -16.247, -17.729, -19.223", \
                  "-6.362, -10.316, -12.387, -14.942, -17.599, -19.500") ;
        }
        fall_constraint (check) {
          values ("-0.339, -5.142, -8.332, -13.184, -20.531, -34.978", \
                  "2.542, -2.261, -5.451, -10.303, -17.650, -29.216", \
                  "2.045, -2.331, -5.085, -9.114, -15.152, -26.606", \
                  "5.507, 0.705, -2.485, -7.338, -14.685, -26.250") ;
        }
      }
    }
    bus (en) {
      bus_type : bus_1_0 ;
      direction : input ;
      pin ("en[1]") {
        direction : input ;
        capacitance : 0.6041 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (check) {
            values ("16.438, 21.522, 24.562, 29.360, 35.542, 38.076", \
                    "13.859, 18.082, 20.336, 23.198, 26.215, 28.260", \
                    "13.583, 18.125, 20.671, 24.251, 28.443, 30.669", \
                    "16.811, 21.034, 23.288, 26.150, 29.167, 31.212") ;
          }
          fall_constraint (check) {
            values ("14.492, 19.979, 23.905, 29.886, 39.067, 53.512", \
                    "11.837, 17.325, 21.250, 27.232, 36.346, 49.223", \
                    "6.583, 11.946, 15.688, 21.381, 30.105, 44.550", \
                    "6.409, 11.426, 14.661, 19.560, 27.024, 41.469") ;
          }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (check) {
            values ("-10.863, -14.679, -16.713, -19.282, -21.990, -23.793", \
                    "-7.001, -10.816, -12.850, -15.420, -18.128, -19.931", \
                    "-9.825, -13.388, -15.185, -17.255, -18.932, -20.068", \
                    "-7.414, -11.230, -13.264, -15.834, -18.542, -20.345") ;
          }
          fall_constraint (check) {
            values ("-0.621, -5.449, -8.809, -13.911, -21.695, -36.830", \
                    "2.260, -2.569, -5.928, -11.031, -18.812, -31.047", \
                    "1.800, -2.625, -5.514, -9.788, -16.202, -28.437", \
                    "5.226, 0.397, -2.962, -8.065, -15.847, -28.081") ;
          }
        }
      }
      pin ("en[0]") {
        direction : input ;
        capacitance : 0.5623 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (check) {
            values ("17.009, 19.988, 22.010, 25.149, 28.601, 26.282", \
                    "14.430, 16.548, 17.784, 18.987, 19.274, 16.465", \
                    "14.154, 16.591, 18.119, 20.040, 21.501, 18.874", \
                    "17.383, 19.500, 20.736, 21.939, 22.226, 19.418") ;
          }
          fall_constraint (check) {
            values ("15.283, 20.975, 25.344, 32.084, 43.134, 61.483", \
                    "12.628, 18.320, 22.689, 29.429, 40.413, 57.195", \
                    "7.374, 12.941, 17.126, 23.579, 34.173, 52.522", \
                    "7.200, 12.421, 16.100, 21.758, 31.092, 49.441") ;
          }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (check) {
            values ("-11.381, -13.291, -14.403, -15.471, -15.705, -13.120", \
                    "-7.519, -9.428, -10.541, -11.608, -11.843, -9.258", \
                    "-10.343, -12.000, -12.876, -13.443, -12.647, -9.394", \
                    "-7.932, -9.842, -10.955, -12.022, -12.257, -9.672") ;
          }
          fall_constraint (check) {
            values ("-1.333, -6.349, -10.109, -15.897, -25.371, -44.036", \
                    "1.548, -3.468, -7.228, -13.016, -22.489, -38.253", \
                    "1.088, -3.525, -6.814, -11.773, -19.879, -35.643", \
                    "4.514, -0.503, -4.263, -10.050, -19.523, -35.287") ;
          }
        }
      }
    }
    pin ("q") {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (delay) {
          values ("34.167, 35.994, 37.821, 41.285, 44.749, 51.656, 58.562, 72.434, 86.306, 113.942, 141.579, 196.852, 252.124", \
                  "38.464, 40.290, 42.117, 45.581, 49.046, 55.952, 62.859, 76.731, 90.602, 118.239, 145.875, 201.148, 256.421", \
                  "40.880, 42.708, 44.536, 48.000, 51.465, 58.372, 65.278, 79.150, 93.021, 120.657, 148.294, 203.566, 258.839", \
                  "43.968, 45.797, 47.627, 51.092, 54.557, 61.463, 68.370, 82.241, 96.112, 123.748, 151.384, 206.657, 261.929") ;
        }
        rise_transition (delay) {
          values ("10.785, 14.265, 17.744, 25.030, 32.317, 47.290, 62.262, 92.552, 122.842, 183.505, 244.167, 365.492, 486.817", \
                  "10.785, 14.264, 17.743, 25.030, 32.317, 47.289, 62.262, 92.552, 122.842, 183.505, 244.167, 365.492, 486.817", \
                  "10.795, 14.273, 17.751, 25.037, 32.323, 47.294, 62.265, 92.554, 122.842, 183.505, 244.167, 365.492, 486.817", \
                  "10.804, 14.282, 17.759, 25.044, 32.328, 47.298, 62.268, 92.555, 122.843, 183.505, 244.167, 365.492, 486.816") ;
        }
        cell_fall (delay) {
          values ("35.340, 37.037, 38.734, 41.832, 44.930, 51.081, 57.232, 69.508, 81.784, 106.407, 131.029, 180.275, 229.521", \
                  "39.539, 41.236, 42.933, 46.031, 49.130, 55.280, 61.431, 73.707, 85.983, 110.606, 135.228, 184.474, 233.719", \
                  "41.723, 43.420, 45.118, 48.216, 51.315, 57.466, 63.616, 75.892, 88.168, 112.791, 137.414, 186.659, 235.904", \
                  "44.608, 46.305, 48.002, 51.101, 54.199, 60.350, 66.500, 78.776, 91.052, 115.675, 140.298, 189.543, 238.789") ;
        }
        fall_transition (delay) {
          values ("9.380, 12.277, 15.174, 21.196, 27.218, 39.650, 52.082, 77.368, 102.653, 153.356, 204.058, 305.463, 406.867", \
                  "9.380, 12.277, 15.174, 21.196, 27.218, 39.650, 52.082, 77.368, 102.653, 153.356, 204.058, 305.463, 406.867", \
                  "9.382, 12.279, 15.176, 21.198, 27.220, 39.651, 52.083, 77.368, 102.654, 153.356, 204.058, 305.463, 406.867", \
                  "9.380, 12.277, 15.175, 21.196, 27.218, 39.650, 52.082, 77.368, 102.653, 153.356, 204.058, 305.463, 406.867") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        sdf_cond : "1'b1" ;
        cell_rise (delay) {
          values ("30.100, 31.722, 33.343, 36.467, 39.591, 45.842, 52.092, 64.652, 77.212, 102.218, 127.224, 177.235, 227.246", \
                  "33.989, 35.610, 37.232, 40.356, 43.480, 49.730, 55.980, 68.540, 81.101, 106.106, 131.112, 181.123, 231.134", \
                  "36.175, 37.798, 39.420, 42.545, 45.669, 51.919, 58.169, 70.729, 83.289, 108.295, 133.300, 183.311, 233.323", \
                  "38.972, 40.597, 42.221, 45.346, 48.470, 54.720, 60.971, 73.530, 86.090, 111.095, 136.101, 186.112, 236.123") ;
        }
        rise_transition (delay) {
          values ("10.546, 14.047, 17.548, 24.861, 32.174, 47.185, 62.197, 92.519, 122.841, 183.504, 244.167, 365.493, 486.820", \
                  "10.545, 14.046, 17.548, 24.861, 32.173, 47.185, 62.197, 92.519, 122.841, 183.504, 244.167, 365.494, 486.820", \
                  "10.554, 14.055, 17.555, 24.867, 32.179, 47.189, 62.199, 92.520, 122.841, 183.504, 244.167, 365.493, 486.820", \
                  "10.565, 14.065, 17.564, 24.875, 32.186, 47.194, 62.202, 92.522, 122.841, 183.504, 244.167, 365.493, 486.820") ;
        }
        cell_fall (delay) {
          values ("31.250, 32.749, 34.247, 37.028, 39.808, 45.375, 50.941, 62.045, 73.149, 95.435, 117.722, 162.296, 206.870", \
                  "35.048, 36.547, 38.045, 40.826, 43.606, 49.173, 54.739, 65.843, 76.947, 99.233, 121.520, 166.094, 210.668", \
                  "37.027, 38.527, 40.026, 42.806, 45.587, 51.154, 56.720, 67.824, 78.928, 101.214, 123.501, 168.075, 212.648", \
                  "39.636, 41.135, 42.633, 45.414, 48.194, 53.761, 59.327, 70.431, 81.535, 103.822, 126.108, 170.682, 215.256") ;
        }
        fall_transition (delay) {
          values ("9.137, 12.040, 14.943, 20.993, 27.042, 39.516, 51.990, 77.317, 102.644, 153.354, 204.063, 305.482, 406.900", \
                  "9.138, 12.041, 14.944, 20.993, 27.043, 39.516, 51.990, 77.317, 102.645, 153.354, 204.063, 305.482, 406.900", \
                  "9.140, 12.043, 14.946, 20.995, 27.045, 39.518, 51.991, 77.318, 102.645, 153.354, 204.063, 305.482, 406.900", \
                  "9.138, 12.041, 14.944, 20.993, 27.043, 39.516, 51.990, 77.317, 102.645, 153.354, 204.063, 305.482, 406.900") ;
        }
      }
    }
    pin ("rdy") {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (delay) {
          values ("34.167, 35.994, 37.821, 41.285, 44.749, 51.656, 58.562, 72.434, 86.306, 113.942, 141.579, 196.852, 252.124", \
                  "38.464, 40.290, 42.117, 45.581, 49.046, 55.952, 62.859, 76.731, 90.602, 118.239, 145.875, 201.148, 256.421", \
                  "40.880, 42.708, 44.536, 48.000, 51.465, 58.372, 65.278, 79.150, 93.021, 120.657, 148.294, 203.566, 258.839", \
                  "43.968, 45.797, 47.627, 51.092, 54.557, 61.463, 68.370, 82.241, 96.112, 123.748, 151.384, 206.657, 261.929") ;
        }
        rise_transition (delay) {
          values ("10.785, 14.265, 17.744, 25.030, 32.317, 47.290, 62.262, 92.552, 122.842, 183.505, 244.167, 365.492, 486.817", \
                  "10.785, 14.264, 17.743, 25.030, 32.317, 47.289, 62.262, 92.552, 122.842, 183.505, 244.167, 365.492, 486.817", \
                  "10.795, 14.273, 17.751, 25.037, 32.323, 47.294, 62.265, 92.554, 122.842, 183.505, 244.167, 365.492, 486.817", \
                  "10.804, 14.282, 17.759, 25.044, 32.328, 47.298, 62.268, 92.555, 122.843, 183.505, 244.167, 365.492, 486.816") ;
        }
        cell_fall (delay) {
          values ("35.340, 37.037, 38.734, 41.832, 44.930, 51.081, 57.232, 69.508, 81.784, 106.407, 131.029, 180.275, 229.521", \
                  "39.539, 41.236, 42.933, 46.031, 49.130, 55.280, 61.431, 73.707, 85.983, 110.606, 135.228, 184.474, 233.719", \
                  "41.723, 43.420, 45.118, 48.216, 51.315, 57.466, 63.616, 75.892, 88.168, 112.791, 137.414, 186.659, 235.904", \
                  "44.608, 46.305, 48.002, 51.101, 54.199, 60.350, 66.500, 78.776, 91.052, 115.675, 140.298, 189.543, 238.789") ;
        }
        fall_transition (delay) {
          values ("9.380, 12.277, 15.174, 21.196, 27.218, 39.650, 52.082, 77.368, 102.653, 153.356, 204.058, 305.463, 406.867", \
                  "9.380, 12.277, 15.174, 21.196, 27.218, 39.650, 52.082, 77.368, 102.653, 153.356, 204.058, 305.463, 406.867", \
                  "9.382, 12.279, 15.176, 21.198, 27.220, 39.651, 52.083, 77.368, 102.654, 153.356, 204.058, 305.463, 406.867", \
                  "9.380, 12.277, 15.175, 21.196, 27.218, 39.650, 52.082, 77.368, 102.653, 153.356, 204.058, 305.463, 406.867") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        sdf_cond : "1'b1" ;
        cell_rise (delay) {
          values ("25.100, 26.722, 28.343, 31.467, 34.591, 40.842, 47.092, 59.652, 72.212, 97.218, 122.224, 172.235, 222.246", \
                  "28.989, 30.610, 32.232, 35.356, 38.480, 44.730, 50.980, 63.540, 76.101, 101.106, 126.112, 176.123, 226.134", \
                  "31.175, 32.798, 34.420, 37.545, 40.669, 46.919, 53.169, 65.729, 78.289, 103.295, 128.300, 178.311, 228.323", \
                  "33.972, 35.597, 37.221, 40.346, 43.470, 49.720, 55.971, 68.530, 81.090, 106.095, 131.101, 181.112, 231.123") ;
        }
        rise_transition (delay) {
          values ("10.546, 14.047, 17.548, 24.861, 32.174, 47.185, 62.197, 92.519, 122.841, 183.504, 244.167, 365.493, 486.820", \
                  "10.545, 14.046, 17.548, 24.861, 32.173, 47.185, 62.197, 92.519, 122.841, 183.504, 244.167, 365.494, 486.820", \
                  "10.554, 14.055, 17.555, 24.867, 32.179, 47.189, 62.199, 92.520, 122.841, 183.504, 244.167, 365.493, 486.820", \
                  "10.565, 14.065, 17.564, 24.875, 32.186, 47.194, 62.202, 92.522, 122.841, 183.504, 244.167, 365.493, 486.820") ;
        }
        cell_fall (delay) {
          values ("31.250, 32.749, 34.247, 37.028, 39.808, 45.375, 50.941, 62.045, 73.149, 95.435, 117.722, 162.296, 206.870", \
                  "35.048, 36.547, 38.045, 40.826, 43.606, 49.173, 54.739, 65.843, 76.947, 99.233, 121.520, 166.094, 210.668", \
                  "37.027, 38.527, 40.026, 42.806, 45.587, 51.154, 56.720, 67.824, 78.928, 101.214, 123.501, 168.075, 212.648", \
                  "39.636, 41.135, 42.633, 45.414, 48.194, 53.761, 59.327, 70.431, 81.535, 103.822, 126.108, 170.682, 215.256") ;
        }
        fall_transition (delay) {
          values ("9.137, 12.040, 14.943, 20.993, 27.042, 39.516, 51.990, 77.317, 102.644, 153.354, 204.063, 305.482, 406.900", \
                  "9.138, 12.041, 14.944, 20.993, 27.043, 39.516, 51.990, 77.317, 102.645, 153.354, 204.063, 305.482, 406.900", \
                  "9.140, 12.043, 14.946, 20.995, 27.045, 39.518, 51.991, 77.318, 102.645, 153.354, 204.063, 305.482, 406.900", \
                  "9.138, 12.041, 14.944, 20.993, 27.043, 39.516, 51.990, 77.317, 102.645, 153.354, 204.063, 305.482, 406.900") ;
        }
      }
    }
    pin ("test_en") {
      direction : input ;
      capacitance : 0.0000 ;
    }
  }
}
