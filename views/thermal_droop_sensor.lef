VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  FOREIGN thermal_droop_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 25.000 BY 25.000 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.200 0.240 19.224 ;
    END
  END core_clk
  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.240 0.240 18.264 ;
    END
  END alarm
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.280 0.240 17.304 ;
    END
  END ref_clk
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.320 0.240 16.344 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.360 0.240 15.384 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.400 0.240 14.424 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.440 0.240 13.464 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.480 0.240 12.504 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.520 0.240 11.544 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.560 0.240 10.584 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.600 0.240 9.624 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.640 0.240 8.664 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.680 0.240 7.704 ;
    END
  END temp_code[9]
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.000 1.420 24.000 1.964 ;
        RECT 1.000 6.820 24.000 7.364 ;
        RECT 1.000 12.220 24.000 12.764 ;
        RECT 1.000 17.620 24.000 18.164 ;
        RECT 1.000 23.020 24.000 23.564 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.000 4.120 24.000 4.664 ;
        RECT 1.000 9.520 24.000 10.064 ;
        RECT 1.000 14.920 24.000 15.464 ;
        RECT 1.000 20.320 24.000 20.864 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 25.000 25.000 ;
    LAYER M4 ;
      RECT 0.600 0.000 25.000 25.000 ;
      RECT 0.000 0.000 0.600 7.608 ;
      RECT 0.000 7.776 0.600 8.568 ;
      RECT 0.000 8.736 0.600 9.528 ;
      RECT 0.000 9.696 0.600 10.488 ;
      RECT 0.000 10.656 0.600 11.448 ;
      RECT 0.000 11.616 0.600 12.408 ;
      RECT 0.000 12.576 0.600 13.368 ;
      RECT 0.000 13.536 0.600 14.328 ;
      RECT 0.000 14.496 0.600 15.288 ;
      RECT 0.000 15.456 0.600 16.248 ;
      RECT 0.000 16.416 0.600 17.208 ;
      RECT 0.000 17.376 0.600 18.168 ;
      RECT 0.000 18.336 0.600 19.128 ;
      RECT 0.312 7.608 0.600 19.296 ;
      RECT 0.000 19.296 0.600 25.000 ;
    LAYER M5 ;
      RECT 0.600 0.000 25.000 25.000 ;
      RECT 0.000 0.000 0.600 7.192 ;
      RECT 0.000 19.712 0.600 25.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 25.000 1.320 ;
      RECT 0.000 1.320 0.900 2.064 ;
      RECT 24.100 1.320 25.000 2.064 ;
      RECT 0.000 2.064 25.000 4.020 ;
      RECT 0.000 4.020 0.900 4.764 ;
      RECT 24.100 4.020 25.000 4.764 ;
      RECT 0.000 4.764 25.000 6.720 ;
      RECT 0.000 6.720 0.900 7.464 ;
      RECT 24.100 6.720 25.000 7.464 ;
      RECT 0.000 7.464 25.000 9.420 ;
      RECT 0.000 9.420 0.900 10.164 ;
      RECT 24.100 9.420 25.000 10.164 ;
      RECT 0.000 10.164 25.000 12.120 ;
      RECT 0.000 12.120 0.900 12.864 ;
      RECT 24.100 12.120 25.000 12.864 ;
      RECT 0.000 12.864 25.000 14.820 ;
      RECT 0.000 14.820 0.900 15.564 ;
      RECT 24.100 14.820 25.000 15.564 ;
      RECT 0.000 15.564 25.000 17.520 ;
      RECT 0.000 17.520 0.900 18.264 ;
      RECT 24.100 17.520 25.000 18.264 ;
      RECT 0.000 18.264 25.000 20.220 ;
      RECT 0.000 20.220 0.900 20.964 ;
      RECT 24.100 20.220 25.000 20.964 ;
      RECT 0.000 20.964 25.000 22.920 ;
      RECT 0.000 22.920 0.900 23.664 ;
      RECT 24.100 22.920 25.000 23.664 ;
      RECT 0.000 23.664 25.000 25.000 ;
  END
END thermal_droop_sensor

END LIBRARY
