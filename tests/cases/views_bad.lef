VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

# outline short of the frozen die; RVTN, V3 and M4 obstructions and the pin m_axis_tlast in the
# keep-out; M7 short of the outline; OVERLAP over the whole outline
MACRO views_bad
  FOREIGN views_bad 0 0 ;
  CLASS BLOCK ;
  SIZE 195.966 BY 120.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.696 0 81.72 0.084 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.0 0 60.024 0.084 ;
    END
  END scan_en
  PIN rst_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.0 0 70.024 0.084 ;
    END
  END rst_n
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.0 0.084 40.024 ;
    END
  END s_axis_tvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.0 0.084 41.024 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.0 0.084 42.024 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.0 0.084 43.024 ;
    END
  END s_axis_tready
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  195.882 40.0 195.966 40.024 ;
    END
  END m_axis_tvalid
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  195.882 100.0 195.966 100.024 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  195.882 42.0 195.966 42.024 ;
    END
  END m_axis_tready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10.0 10.0 11.6 110.0 ;
    END
  END VDD
  OBS
    LAYER OVERLAP ;
     RECT  0 0 195.966 122.58 ;
    LAYER RVTN ;
     RECT  0 0 195.966 122.58 ;
    LAYER M1 ;
     RECT  0 0 195.966 81.54 ;
     RECT  0 81.54 146.934 122.58 ;
    LAYER M2 ;
     RECT  0 0 195.966 81.54 ;
     RECT  0 81.54 146.934 122.58 ;
    LAYER M3 ;
     POLYGON  0 0 195.966 0 195.966 81.54 146.934 81.54 146.934 122.58 0 122.58 ;
    LAYER V3 ;
     RECT  0 0 195.966 122.58 ;
    LAYER M4 ;
     RECT  0 0 195.966 100.0 ;
     RECT  0 100.0 146.934 122.58 ;
    LAYER V4 ;
     RECT  0 0 195.966 122.58 ;
    LAYER M5 ;
     RECT  0 0 195.966 122.58 ;
    LAYER V5 ;
     RECT  0 0 195.966 122.58 ;
    LAYER M6 ;
     RECT  0 0 195.966 122.58 ;
    LAYER V6 ;
     RECT  0 0 195.966 122.58 ;
    LAYER M7 ;
     RECT  0 0 195.966 81.54 ;
    LAYER V7 ;
     RECT  0 0 195.966 122.58 ;
    LAYER M8 ;
     RECT  0 0 195.966 122.58 ;
    LAYER V8 ;
     RECT  0 0 195.966 122.58 ;
    LAYER M9 ;
     RECT  0 0 195.966 122.58 ;
  END
END views_bad
END LIBRARY
