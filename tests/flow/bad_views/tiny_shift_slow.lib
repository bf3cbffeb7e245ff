/* Timing model of tiny from the shift constraints at the slow corner (SS), written by flow/views_model.tcl from tiny.v */
/* Early clock-to-output arcs are the groups with an sdf_cond. */
library (tiny_shift_slow) {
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
      capacitance : 0.9222 ;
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
          values ("31.315, 37.465, 42.232, 48.254, 56.009, 65.199", \
                  "26.779, 32.930, 37.697, 43.719, 51.474, 60.574", \
                  "22.916, 29.012, 33.617, 39.639, 47.394, 56.520", \
                  "21.832, 27.982, 32.750, 38.772, 46.526, 55.627") ;
        }
        fall_constraint (check) {
          values ("26.940, 33.024, 38.766, 45.894, 55.917, 71.079", \
                  "17.747, 23.830, 29.770, 37.807, 49.236, 65.578", \
                  "13.357, 19.375, 24.934, 32.971, 44.400, 60.887", \
                  "8.389, 14.472, 20.411, 28.448, 39.877, 55.913") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (check) {
          values ("-17.247, -22.804, -27.062, -32.425, -39.290, -47.338", \
                  "-14.542, -20.098, -24.357, -29.719, -36.584, -44.599", \
                  "-12.843, -18.267, -21.937, -27.299, -34.164, -42.195", \
                  "-11.853, -17.410, -21.668, -27.031, -33.896, -41.910") ;
        }
        fall_constraint (check) {
          values ("-8.290, -14.038, -21.136, -27.188, -35.640, -48.190", \
                  "2.241, -3.240, -8.419, -15.381, -25.243, -39.319", \
                  "5.940, 0.546, -4.072, -11.942, -23.215, -38.766", \
                  "10.335, 4.854, -0.325, -7.287, -17.149, -31.225") ;
        }
      }
    }
    bus (en) {
      bus_type : bus_1_0 ;
      direction : input ;
      pin ("en[1]") {
        direction : input ;
        capacitance : 0.5077 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (check) {
            values ("33.849, 39.318, 43.689, 49.053, 56.029, 63.896", \
                    "29.313, 34.783, 39.153, 44.517, 51.494, 59.167", \
                    "25.233, 30.703, 35.073, 40.437, 47.414, 55.144", \
                    "24.366, 29.836, 34.206, 39.570, 46.547, 54.220") ;
          }
          fall_constraint (check) {
            values ("27.650, 33.787, 39.327, 47.042, 58.123, 75.475", \
                    "18.457, 24.594, 30.469, 39.106, 51.569, 69.908", \
                    "13.794, 19.887, 25.633, 34.270, 46.733, 65.250", \
                    "9.098, 15.235, 21.110, 29.747, 42.210, 60.178") ;
          }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (check) {
            values ("-19.473, -24.413, -28.311, -33.081, -39.217, -45.917", \
                    "-16.767, -21.708, -25.605, -30.375, -36.511, -43.211", \
                    "-14.388, -19.288, -23.185, -27.956, -34.091, -40.791", \
                    "-14.079, -19.019, -22.917, -27.687, -33.823, -40.523") ;
          }
          fall_constraint (check) {
            values ("-9.113, -14.905, -21.669, -28.223, -37.630, -52.078", \
                    "1.722, -3.819, -8.992, -16.494, -27.301, -43.191", \
                    "5.519, 0.059, -4.684, -13.134, -25.341, -42.612", \
                    "9.816, 4.275, -0.898, -8.400, -19.207, -35.097") ;
          }
        }
      }
      pin ("en[0]") {
        direction : input ;
        capacitance : 0.4648 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (check) {
            values ("34.511, 38.170, 41.063, 44.730, 49.118, 52.706", \
                    "29.976, 33.634, 36.527, 40.194, 44.583, 47.976", \
                    "25.896, 29.554, 32.447, 36.114, 40.503, 43.953", \
                    "25.029, 28.687, 31.580, 35.247, 39.636, 43.029") ;
          }
          fall_constraint (check) {
            values ("28.766, 34.867, 40.972, 49.396, 61.713, 81.950", \
                    "19.573, 25.673, 32.114, 41.460, 55.160, 76.382", \
                    "14.909, 20.967, 27.278, 36.624, 50.324, 71.724", \
                    "10.214, 16.315, 22.755, 32.101, 45.801, 66.652") ;
          }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (check) {
            values ("-20.073, -23.374, -25.933, -29.167, -32.957, -35.783", \
                    "-17.367, -20.668, -23.227, -26.461, -30.251, -33.078", \
                    "-14.988, -18.248, -20.807, -24.041, -27.831, -30.658", \
                    "-14.679, -17.980, -20.539, -23.773, -27.563, -30.389") ;
          }
          fall_constraint (check) {
            values ("-10.124, -15.877, -23.157, -30.351, -40.874, -57.931", \
                    "0.711, -4.791, -10.479, -18.622, -30.545, -49.044", \
                    "4.507, -0.913, -6.171, -15.263, -28.586, -48.465", \
                    "8.804, 3.303, -2.385, -10.528, -22.452, -40.950") ;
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
          values ("67.798, 71.778, 75.757, 83.454, 91.151, 106.424, 121.696, 152.314, 182.932, 244.169, 305.406, 427.881, 550.356", \
                  "73.803, 77.782, 81.761, 89.458, 97.155, 112.428, 127.700, 158.318, 188.936, 250.173, 311.411, 433.885, 556.360", \
                  "78.648, 82.627, 86.606, 94.303, 102.001, 117.273, 132.545, 163.163, 193.781, 255.018, 316.256, 438.731, 561.206", \
                  "84.913, 88.896, 92.879, 100.577, 108.275, 123.546, 138.818, 169.437, 200.055, 261.292, 322.529, 445.003, 567.477") ;
        }
        rise_transition (delay) {
          values ("23.386, 30.949, 38.512, 54.373, 70.235, 102.952, 135.670, 201.772, 267.874, 400.285, 532.696, 797.518, 1062.340", \
                  "23.383, 30.946, 38.509, 54.372, 70.234, 102.951, 135.669, 201.772, 267.874, 400.285, 532.696, 797.518, 1062.340", \
                  "23.382, 30.945, 38.509, 54.371, 70.233, 102.951, 135.669, 201.772, 267.874, 400.285, 532.696, 797.518, 1062.340", \
                  "23.416, 30.975, 38.535, 54.393, 70.252, 102.964, 135.676, 201.775, 267.874, 400.285, 532.696, 797.518, 1062.340") ;
        }
        cell_fall (delay) {
          values ("66.145, 69.279, 72.413, 78.277, 84.141, 95.722, 107.302, 130.588, 153.874, 200.420, 246.965, 340.057, 433.148", \
                  "72.205, 75.339, 78.473, 84.336, 90.200, 101.781, 113.362, 136.648, 159.934, 206.479, 253.025, 346.116, 439.207", \
                  "76.899, 80.033, 83.167, 89.031, 94.896, 106.476, 118.057, 141.343, 164.629, 211.174, 257.720, 350.811, 443.902", \
                  "83.074, 86.208, 89.342, 95.207, 101.071, 112.652, 124.232, 147.518, 170.804, 217.349, 263.895, 356.986, 450.077") ;
        }
        fall_transition (delay) {
          values ("17.311, 22.536, 27.761, 38.783, 49.806, 72.631, 95.456, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198", \
                  "17.310, 22.535, 27.761, 38.783, 49.805, 72.631, 95.456, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198", \
                  "17.313, 22.538, 27.764, 38.786, 49.807, 72.632, 95.457, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198", \
                  "17.313, 22.538, 27.764, 38.786, 49.807, 72.632, 95.457, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        sdf_cond : "1'b1" ;
        cell_rise (delay) {
          values ("59.673, 63.215, 66.757, 73.715, 80.673, 94.500, 108.327, 136.020, 163.713, 219.124, 274.536, 385.359, 496.182", \
                  "65.115, 68.657, 72.198, 79.156, 86.115, 99.942, 113.769, 141.461, 169.154, 224.566, 279.977, 390.801, 501.624", \
                  "69.501, 73.042, 76.584, 83.542, 90.500, 104.327, 118.154, 145.847, 173.539, 228.951, 284.363, 395.186, 506.009", \
                  "75.170, 78.716, 82.261, 89.220, 96.178, 110.005, 123.831, 151.524, 179.218, 234.629, 290.040, 400.863, 511.685") ;
        }
        rise_transition (delay) {
          values ("22.894, 30.510, 38.126, 54.047, 69.967, 102.770, 135.572, 201.723, 267.874, 400.285, 532.696, 797.519, 1062.341", \
                  "22.891, 30.507, 38.124, 54.045, 69.965, 102.769, 135.572, 201.723, 267.874, 400.285, 532.696, 797.519, 1062.341", \
                  "22.889, 30.506, 38.123, 54.044, 69.965, 102.768, 135.572, 201.723, 267.874, 400.285, 532.696, 797.519, 1062.341", \
                  "22.926, 30.539, 38.151, 54.068, 69.984, 102.782, 135.579, 201.726, 267.874, 400.285, 532.696, 797.519, 1062.341") ;
        }
        cell_fall (delay) {
          values ("58.215, 60.989, 63.764, 69.044, 74.324, 84.810, 95.295, 116.364, 137.433, 179.555, 221.677, 305.921, 390.165", \
                  "63.696, 66.470, 69.244, 74.525, 79.805, 90.290, 100.776, 121.845, 142.914, 185.036, 227.158, 311.402, 395.646", \
                  "67.944, 70.718, 73.492, 78.773, 84.053, 94.539, 105.024, 126.093, 147.162, 189.284, 231.406, 315.650, 399.894", \
                  "73.529, 76.303, 79.078, 84.358, 89.639, 100.124, 110.609, 131.678, 152.747, 194.869, 236.991, 321.235, 405.479") ;
        }
        fall_transition (delay) {
          values ("16.795, 22.061, 27.327, 38.423, 49.520, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207", \
                  "16.794, 22.060, 27.326, 38.423, 49.520, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207", \
                  "16.797, 22.063, 27.328, 38.424, 49.521, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207", \
                  "16.797, 22.063, 27.328, 38.425, 49.521, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207") ;
        }
      }
    }
    pin ("rdy") {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (delay) {
          values ("67.798, 71.778, 75.757, 83.454, 91.151, 106.424, 121.696, 152.314, 182.932, 244.169, 305.406, 427.881, 550.356", \
                  "73.803, 77.782, 81.761, 89.458, 97.155, 112.428, 127.700, 158.318, 188.936, 250.173, 311.411, 433.885, 556.360", \
                  "78.648, 82.627, 86.606, 94.303, 102.001, 117.273, 132.545, 163.163, 193.781, 255.018, 316.256, 438.731, 561.206", \
                  "84.913, 88.896, 92.879, 100.577, 108.275, 123.546, 138.818, 169.437, 200.055, 261.292, 322.529, 445.003, 567.477") ;
        }
        rise_transition (delay) {
          values ("23.386, 30.949, 38.512, 54.373, 70.235, 102.952, 135.670, 201.772, 267.874, 400.285, 532.696, 797.518, 1062.340", \
                  "23.383, 30.946, 38.509, 54.372, 70.234, 102.951, 135.669, 201.772, 267.874, 400.285, 532.696, 797.518, 1062.340", \
                  "23.382, 30.945, 38.509, 54.371, 70.233, 102.951, 135.669, 201.772, 267.874, 400.285, 532.696, 797.518, 1062.340", \
                  "23.416, 30.975, 38.535, 54.393, 70.252, 102.964, 135.676, 201.775, 267.874, 400.285, 532.696, 797.518, 1062.340") ;
        }
        cell_fall (delay) {
          values ("66.145, 69.279, 72.413, 78.277, 84.141, 95.722, 107.302, 130.588, 153.874, 200.420, 246.965, 340.057, 433.148", \
                  "72.205, 75.339, 78.473, 84.336, 90.200, 101.781, 113.362, 136.648, 159.934, 206.479, 253.025, 346.116, 439.207", \
                  "76.899, 80.033, 83.167, 89.031, 94.896, 106.476, 118.057, 141.343, 164.629, 211.174, 257.720, 350.811, 443.902", \
                  "83.074, 86.208, 89.342, 95.207, 101.071, 112.652, 124.232, 147.518, 170.804, 217.349, 263.895, 356.986, 450.077") ;
        }
        fall_transition (delay) {
          values ("17.311, 22.536, 27.761, 38.783, 49.806, 72.631, 95.456, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198", \
                  "17.310, 22.535, 27.761, 38.783, 49.805, 72.631, 95.456, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198", \
                  "17.313, 22.538, 27.764, 38.786, 49.807, 72.632, 95.457, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198", \
                  "17.313, 22.538, 27.764, 38.786, 49.807, 72.632, 95.457, 141.972, 188.487, 281.606, 374.724, 560.961, 747.198") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        sdf_cond : "1'b1" ;
        cell_rise (delay) {
          values ("59.673, 63.215, 66.757, 73.715, 80.673, 94.500, 108.327, 136.020, 163.713, 219.124, 274.536, 385.359, 496.182", \
                  "65.115, 68.657, 72.198, 79.156, 86.115, 99.942, 113.769, 141.461, 169.154, 224.566, 279.977, 390.801, 501.624", \
                  "69.501, 73.042, 76.584, 83.542, 90.500, 104.327, 118.154, 145.847, 173.539, 228.951, 284.363, 395.186, 506.009", \
                  "75.170, 78.716, 82.261, 89.220, 96.178, 110.005, 123.831, 151.524, 179.218, 234.629, 290.040, 400.863, 511.685") ;
        }
        rise_transition (delay) {
          values ("22.894, 30.510, 38.126, 54.047, 69.967, 102.770, 135.572, 201.723, 267.874, 400.285, 532.696, 797.519, 1062.341", \
                  "22.891, 30.507, 38.124, 54.045, 69.965, 102.769, 135.572, 201.723, 267.874, 400.285, 532.696, 797.519, 1062.341", \
                  "22.889, 30.506, 38.123, 54.044, 69.965, 102.768, 135.572, 201.723, 267.874, 400.285, 532.696, 797.519, 1062.341", \
                  "22.926, 30.539, 38.151, 54.068, 69.984, 102.782, 135.579, 201.726, 267.874, 400.285, 532.696, 797.519, 1062.341") ;
        }
        cell_fall (delay) {
          values ("58.215, 60.989, 63.764, 69.044, 74.324, 84.810, 95.295, 116.364, 137.433, 179.555, 221.677, 305.921, 390.165", \
                  "63.696, 66.470, 69.244, 74.525, 79.805, 90.290, 100.776, 121.845, 142.914, 185.036, 227.158, 311.402, 395.646", \
                  "67.944, 70.718, 73.492, 78.773, 84.053, 94.539, 105.024, 126.093, 147.162, 189.284, 231.406, 315.650, 399.894", \
                  "73.529, 76.303, 79.078, 84.358, 89.639, 100.124, 110.609, 131.678, 152.747, 194.869, 236.991, 321.235, 405.479") ;
        }
        fall_transition (delay) {
          values ("16.795, 22.061, 27.327, 38.423, 49.520, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207", \
                  "16.794, 22.060, 27.326, 38.423, 49.520, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207", \
                  "16.797, 22.063, 27.328, 38.424, 49.521, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207", \
                  "16.797, 22.063, 27.328, 38.425, 49.521, 72.434, 95.348, 141.916, 188.483, 281.604, 374.724, 560.966, 747.207") ;
        }
      }
    }
    pin ("test_en") {
      direction : input ;
      capacitance : 0.0000 ;
    }
  }
}
