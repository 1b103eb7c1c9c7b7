# r14: r13 with the band heights balanced by its region fill
set west_end 60.0
set east_end 60.0
set lane_gap 100.0
set centre_width 495.3
set decision_row north
set channel_blockages 0
set side_strips 1
set band2_height 215.0
set band1_height 115.0
set centre_reach 150.0
set crossing_width 350.0
set scheduler_place centre
set queue_place centre
set validate_place south
set east_reach 0.0
set target_utilization 0.55
set place_density 0.62
set threads 6
set unit_plan {
  {^gen_lane\[(\d)\]\.u_lane\.sample_delay} cross
  {^gen_lane\[(\d)\]\.u_lane\.(u_forward|shift_|exponent_pipe|min_exponent_pipe|gen_output\[\d+\]\.bank_forward)} band1
  {^gen_lane\[(\d)\]\.u_lane\.} band2
  {^gen_antenna\[(\d)\]\.u_smooth\.(mantissa_pipe|tag_pipe|writing_pipe)} cross
  {^gen_antenna\[(\d)\]\.u_smooth\.u_estimate\.(read_data1|gen_read1)} band1
  {^gen_antenna\[(\d)\]\.u_smooth\.} band2
  {^gen_antenna\[(\d)\]\.u_store\.u_bank_b\.} band2
  {^gen_antenna\[(\d)\]\.u_store\.} band1
  {^u_combine\.} centre1
  {^u_validate\.u_decisions\.} centre1
  {^u_validate\.} centre2
  {^u_scheduler\.} west
  {^u_out_queue\.} east
}
set input_reach 0.0
