/* Timing model of tiny from the func_base constraints at the typical corner (TT), written by flow/views_model.tcl from tiny.v */
/* Early clock-to-output arcs are the groups with an sdf_cond. */
library (tiny_func_base_typical) {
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
      capacitance : 0.9809 ;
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
      capacitance : 1.2006 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (check) {
          values ("20.490, 26.053, 29.345, 33.411, 38.241, 42.835", \
                  "17.885, 23.447, 26.739, 30.806, 35.636, 40.230", \
                  "16.337, 21.800, 24.908, 28.683, 33.824, 39.815", \
                  "15.469, 21.031, 24.324, 28.390, 33.220, 37.814") ;
        }
        fall_constraint (check) {
          values ("17.673, 23.845, 28.566, 35.231, 45.149, 60.286", \
                  "12.049, 18.220, 22.941, 29.607, 39.524, 54.661", \
                  "7.772, 13.842, 18.326, 24.647, 35.154, 51.862", \
                  "2.353, 8.524, 13.245, 19.910, 29.828, 44.965") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (check) {
          values ("-11.048, -16.090, -19.075, -22.759, -27.140, -31.309", \
                  "-9.679, -14.722, -17.706, -21.391, -25.772, -29.940", \
                  "-10.713, -15.482, -17.958, -20.842, -24.565, -28.733", \
                  "-8.637, -13.680, -16.665, -20.349, -24.730, -28.898") ;
        }
        fall_constraint (check) {
          values ("-7.631, -13.220, -17.495, -23.530, -31.176, -41.729", \
                  "2.729, -2.860, -7.135, -13.170, -22.148, -35.848", \
                  "6.602, 0.817, -3.911, -10.602, -19.946, -33.647", \
                  "8.809, 3.220, -1.055, -7.090, -16.068, -29.769") ;
        }
      }
    }
    bus (en) {
      bus_type : bus_1_0 ;
      direction : input ;
      pin ("en[1]") {
        direction : input ;
        capacitance : 0.5464 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (check) {
            values ("22.155, 27.205, 30.288, 34.121, 38.600, 42.393", \
                    "19.549, 24.600, 27.682, 31.516, 35.995, 39.787", \
                    "17.829, 22.799, 25.747, 29.321, 34.330, 39.578", \
                    "17.133, 22.184, 25.266, 29.100, 33.579, 37.372") ;
          }
          fall_constraint (check) {
            values ("18.111, 24.361, 29.226, 36.292, 46.910, 63.378", \
                    "12.486, 18.736, 23.601, 30.667, 41.285, 57.754", \
                    "8.112, 14.304, 18.916, 25.646, 36.976, 55.087", \
                    "2.790, 9.040, 13.905, 20.971, 31.589, 48.057") ;
          }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (check) {
            values ("-12.557, -17.126, -19.913, -23.378, -27.424, -30.853", \
                    "-11.188, -15.758, -18.545, -22.010, -26.056, -29.484", \
                    "-11.754, -16.147, -18.637, -21.528, -24.849, -28.277", \
                    "-10.146, -14.716, -17.503, -20.968, -25.014, -28.443") ;
          }
          fall_constraint (check) {
            values ("-7.980, -13.663, -18.060, -24.467, -32.653, -44.492", \
                    "2.380, -3.303, -7.700, -14.107, -23.740, -38.605", \
                    "6.211, 0.345, -4.505, -11.580, -21.538, -36.404", \
                    "8.460, 2.777, -1.620, -8.027, -17.660, -32.526") ;
          }
        }
      }
      pin ("en[0]") {
        direction : input ;
        capacitance : 0.5034 ;
        timing () {
          related_pin : "clk" ;
          timing_type : setup_rising ;
          rise_constraint (check) {
            values ("22.765, 25.785, 27.688, 30.088, 32.065, 31.877", \
                    "20.159, 23.179, 25.082, 27.483, 29.460, 29.271", \
                    "18.439, 21.379, 23.147, 25.288, 27.795, 29.061", \
                    "17.744, 20.763, 22.667, 25.067, 27.044, 26.855") ;
          }
          fall_constraint (check) {
            values ("19.142, 25.410, 30.700, 38.505, 50.514, 69.755", \
                    "13.518, 19.785, 25.075, 32.880, 44.889, 64.130", \
                    "9.143, 15.352, 20.390, 27.859, 40.580, 61.464", \
                    "3.821, 10.089, 15.379, 23.184, 35.193, 54.434") ;
          }
        }
        timing () {
          related_pin : "clk" ;
          timing_type : hold_rising ;
          rise_constraint (check) {
            values ("-13.107, -15.840, -17.558, -19.727, -21.508, -21.333", \
                    "-11.739, -14.472, -16.190, -18.359, -20.140, -19.965", \
                    "-12.305, -14.861, -16.282, -17.877, -18.932, -18.758", \
                    "-10.697, -13.430, -15.148, -17.317, -19.098, -18.923") ;
          }
          fall_constraint (check) {
            values ("-8.914, -14.612, -19.393, -26.467, -35.915, -50.253", \
                    "1.446, -4.252, -9.033, -16.107, -27.001, -44.366", \
                    "5.277, -0.604, -5.838, -13.581, -24.800, -42.165", \
                    "7.525, 1.828, -2.953, -10.028, -20.921, -38.287") ;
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
          values ("46.261, 48.886, 51.511, 56.473, 61.435, 71.340, 81.246, 101.068, 120.889, 160.529, 200.168, 279.447, 358.725", \
                  "51.508, 54.133, 56.758, 61.720, 66.681, 76.587, 86.492, 106.314, 126.136, 165.775, 205.415, 284.693, 363.972", \
                  "55.019, 57.645, 60.271, 65.233, 70.194, 80.100, 90.005, 109.827, 129.648, 169.288, 208.927, 288.206, 367.485", \
                  "59.484, 62.111, 64.738, 69.699, 74.661, 84.566, 94.472, 114.293, 134.115, 173.754, 213.394, 292.673, 371.952") ;
        }
        rise_transition (delay) {
          values ("14.955, 19.878, 24.800, 35.045, 45.290, 66.370, 87.449, 130.072, 172.695, 258.018, 343.341, 513.987, 684.633", \
                  "14.954, 19.877, 24.800, 35.045, 45.290, 66.369, 87.449, 130.072, 172.695, 258.018, 343.341, 513.987, 684.633", \
                  "14.963, 19.885, 24.807, 35.050, 45.294, 66.372, 87.450, 130.072, 172.695, 258.018, 343.341, 513.987, 684.633", \
                  "14.974, 19.894, 24.815, 35.057, 45.298, 66.374, 87.450, 130.072, 172.695, 258.018, 343.341, 513.987, 684.634") ;
        }
        cell_fall (delay) {
          values ("46.765, 49.025, 51.285, 55.422, 59.559, 67.793, 76.028, 92.550, 109.072, 142.077, 175.082, 241.092, 307.102", \
                  "51.999, 54.258, 56.518, 60.656, 64.793, 73.027, 81.261, 97.783, 114.305, 147.310, 180.315, 246.326, 312.336", \
                  "55.322, 57.582, 59.842, 63.980, 68.117, 76.351, 84.585, 101.107, 117.629, 150.635, 183.640, 249.650, 315.660", \
                  "59.515, 61.774, 64.034, 68.171, 72.308, 80.543, 88.777, 105.299, 121.821, 154.826, 187.831, 253.841, 319.852") ;
        }
        fall_transition (delay) {
          values ("12.227, 15.992, 19.757, 27.658, 35.559, 51.878, 68.196, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930", \
                  "12.227, 15.992, 19.757, 27.658, 35.559, 51.878, 68.196, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930", \
                  "12.230, 15.995, 19.759, 27.660, 35.561, 51.879, 68.197, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930", \
                  "12.225, 15.990, 19.755, 27.657, 35.558, 51.877, 68.196, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        sdf_cond : "1'b1" ;
        cell_rise (delay) {
          values ("40.660, 43.005, 45.350, 49.843, 54.335, 63.298, 72.260, 90.199, 108.138, 144.000, 179.862, 251.586, 323.310", \
                  "45.407, 47.752, 50.097, 54.589, 59.082, 68.044, 77.007, 94.946, 112.885, 148.747, 184.609, 256.333, 328.057", \
                  "48.583, 50.929, 53.275, 57.767, 62.260, 71.222, 80.185, 98.124, 116.062, 151.924, 187.786, 259.510, 331.234", \
                  "52.624, 54.971, 57.318, 61.811, 66.303, 75.265, 84.228, 102.167, 120.105, 155.967, 191.830, 263.554, 335.278") ;
        }
        rise_transition (delay) {
          values ("14.655, 19.614, 24.573, 34.867, 45.161, 66.295, 87.429, 130.062, 172.695, 258.016, 343.337, 513.980, 684.622", \
                  "14.654, 19.613, 24.572, 34.867, 45.161, 66.295, 87.429, 130.062, 172.695, 258.016, 343.337, 513.980, 684.622", \
                  "14.662, 19.620, 24.578, 34.871, 45.164, 66.297, 87.429, 130.062, 172.695, 258.016, 343.337, 513.980, 684.622", \
                  "14.672, 19.629, 24.586, 34.878, 45.169, 66.300, 87.430, 130.063, 172.695, 258.016, 343.338, 513.980, 684.623") ;
        }
        cell_fall (delay) {
          values ("41.217, 43.211, 45.206, 48.944, 52.681, 60.136, 67.590, 82.537, 97.484, 127.347, 157.211, 216.939, 276.666", \
                  "45.945, 47.940, 49.934, 53.672, 57.410, 64.864, 72.319, 87.265, 102.212, 132.076, 161.940, 221.667, 281.395", \
                  "48.953, 50.948, 52.943, 56.681, 60.419, 67.873, 75.327, 90.274, 105.221, 135.084, 164.948, 224.676, 284.403", \
                  "52.740, 54.733, 56.726, 60.464, 64.202, 71.656, 79.111, 94.057, 109.004, 138.868, 168.732, 228.459, 288.187") ;
        }
        fall_transition (delay) {
          values ("11.873, 15.673, 19.473, 27.421, 35.369, 51.756, 68.143, 101.297, 134.450, 200.863, 267.277, 400.103, 532.930", \
                  "11.873, 15.673, 19.473, 27.421, 35.369, 51.756, 68.143, 101.297, 134.450, 200.863, 267.277, 400.103, 532.930", \
                  "11.876, 15.676, 19.476, 27.424, 35.371, 51.758, 68.144, 101.297, 134.450, 200.863, 267.277, 400.103, 532.930", \
                  "11.865, 15.666, 19.467, 27.416, 35.365, 51.753, 68.142, 101.296, 134.450, 200.863, 267.277, 400.103, 532.930") ;
        }
      }
    }
    pin ("rdy") {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (delay) {
          values ("46.261, 48.886, 51.511, 56.473, 61.435, 71.340, 81.246, 101.068, 120.889, 160.529, 200.168, 279.447, 358.725", \
                  "51.508, 54.133, 56.758, 61.720, 66.681, 76.587, 86.492, 106.314, 126.136, 165.775, 205.415, 284.693, 363.972", \
                  "55.019, 57.645, 60.271, 65.233, 70.194, 80.100, 90.005, 109.827, 129.648, 169.288, 208.927, 288.206, 367.485", \
                  "59.484, 62.111, 64.738, 69.699, 74.661, 84.566, 94.472, 114.293, 134.115, 173.754, 213.394, 292.673, 371.952") ;
        }
        rise_transition (delay) {
          values ("14.955, 19.878, 24.800, 35.045, 45.290, 66.370, 87.449, 130.072, 172.695, 258.018, 343.341, 513.987, 684.633", \
                  "14.954, 19.877, 24.800, 35.045, 45.290, 66.369, 87.449, 130.072, 172.695, 258.018, 343.341, 513.987, 684.633", \
                  "14.963, 19.885, 24.807, 35.050, 45.294, 66.372, 87.450, 130.072, 172.695, 258.018, 343.341, 513.987, 684.633", \
                  "14.974, 19.894, 24.815, 35.057, 45.298, 66.374, 87.450, 130.072, 172.695, 258.018, 343.341, 513.987, 684.634") ;
        }
        cell_fall (delay) {
          values ("46.765, 49.025, 51.285, 55.422, 59.559, 67.793, 76.028, 92.550, 109.072, 142.077, 175.082, 241.092, 307.102", \
                  "51.999, 54.258, 56.518, 60.656, 64.793, 73.027, 81.261, 97.783, 114.305, 147.310, 180.315, 246.326, 312.336", \
                  "55.322, 57.582, 59.842, 63.980, 68.117, 76.351, 84.585, 101.107, 117.629, 150.635, 183.640, 249.650, 315.660", \
                  "59.515, 61.774, 64.034, 68.171, 72.308, 80.543, 88.777, 105.299, 121.821, 154.826, 187.831, 253.841, 319.852") ;
        }
        fall_transition (delay) {
          values ("12.227, 15.992, 19.757, 27.658, 35.559, 51.878, 68.196, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930", \
                  "12.227, 15.992, 19.757, 27.658, 35.559, 51.878, 68.196, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930", \
                  "12.230, 15.995, 19.759, 27.660, 35.561, 51.879, 68.197, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930", \
                  "12.225, 15.990, 19.755, 27.657, 35.558, 51.877, 68.196, 101.322, 134.448, 200.862, 267.275, 400.103, 532.930") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        sdf_cond : "1'b1" ;
        cell_rise (delay) {
          values ("40.660, 43.005, 45.350, 49.843, 54.335, 63.298, 72.260, 90.199, 108.138, 144.000, 179.862, 251.586, 323.310", \
                  "45.407, 47.752, 50.097, 54.589, 59.082, 68.044, 77.007, 94.946, 112.885, 148.747, 184.609, 256.333, 328.057", \
                  "48.583, 50.929, 53.275, 57.767, 62.260, 71.222, 80.185, 98.124, 116.062, 151.924, 187.786, 259.510, 331.234", \
                  "52.624, 54.971, 57.318, 61.811, 66.303, 75.265, 84.228, 102.167, 120.105, 155.967, 191.830, 263.554, 335.278") ;
        }
        rise_transition (delay) {
          values ("14.655, 19.614, 24.573, 34.867, 45.161, 66.295, 87.429, 130.062, 172.695, 258.016, 343.337, 513.980, 684.622", \
                  "14.654, 19.613, 24.572, 34.867, 45.161, 66.295, 87.429, 130.062, 172.695, 258.016, 343.337, 513.980, 684.622", \
                  "14.662, 19.620, 24.578, 34.871, 45.164, 66.297, 87.429, 130.062, 172.695, 258.016, 343.337, 513.980, 684.622", \
                  "14.672, 19.629, 24.586, 34.878, 45.169, 66.300, 87.430, 130.063, 172.695, 258.016, 343.338, 513.980, 684.623") ;
        }
        cell_fall (delay) {
          values ("41.217, 43.211, 45.206, 48.944, 52.681, 60.136, 67.590, 82.537, 97.484, 127.347, 157.211, 216.939, 276.666", \
                  "45.945, 47.940, 49.934, 53.672, 57.410, 64.864, 72.319, 87.265, 102.212, 132.076, 161.940, 221.667, 281.395", \
                  "48.953, 50.948, 52.943, 56.681, 60.419, 67.873, 75.327, 90.274, 105.221, 135.084, 164.948, 224.676, 284.403", \
                  "52.740, 54.733, 56.726, 60.464, 64.202, 71.656, 79.111, 94.057, 109.004, 138.868, 168.732, 228.459, 288.187") ;
        }
        fall_transition (delay) {
          values ("11.873, 15.673, 19.473, 27.421, 35.369, 51.756, 68.143, 101.297, 134.450, 200.863, 267.277, 400.103, 532.930", \
                  "11.873, 15.673, 19.473, 27.421, 35.369, 51.756, 68.143, 101.297, 134.450, 200.863, 267.277, 400.103, 532.930", \
                  "11.876, 15.676, 19.476, 27.424, 35.371, 51.758, 68.144, 101.297, 134.450, 200.863, 267.277, 400.103, 532.930", \
                  "11.865, 15.666, 19.467, 27.416, 35.365, 51.753, 68.142, 101.296, 134.450, 200.863, 267.277, 400.103, 532.930") ;
        }
      }
    }
    pin ("test_en") {
      direction : input ;
      capacitance : 0.0000 ;
    }
  }
}
