package sensor_stimulus_pkg;
  logic alarm_request = 1'b0;
  logic [9:0] temperature_request = 10'd0;
endpackage
