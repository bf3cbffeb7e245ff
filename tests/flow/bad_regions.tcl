set width 100.0
set height 100.0
set middle_bottom 20.0
set middle_top 80.0
set lane_west 75.0
set lane_east 95.0
set lane_bottom 10.0
set lane_height 22.5
