(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clk\$tr_io/O \$gbuf\$clk/CLKI (200:200:200) (200:200:200))
        (INTERCONNECT \$gbuf\$clk/CLKO launch/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO capture/CLK (50:50:50) (50:50:50))
        (INTERCONNECT \$gbuf\$clk/CLKO fall/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk/CLKO half/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch/Q logic/A (300:300:300) (300:300:300))
        (INTERCONNECT logic/F capture/DI (200:200:200) (200:200:200))
        (INTERCONNECT capture/Q launch/DI (300:320:340) (300:320:340))
        (INTERCONNECT capture/Q fall/DI (300:320:340) (300:320:340))
        (INTERCONNECT fall/Q half/M (50:60:70) (50:60:70))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE logic)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (140:140:140) (140:140:140))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:223:233))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:223:233))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE capture)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:223:233))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (213:223:233))
      (HOLD (posedge DI) (posedge CLK) (100:100:100))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE fall)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (negedge CLK) (0:0:0) (213:223:233))
      (SETUPHOLD (negedge DI) (negedge CLK) (0:0:0) (213:223:233))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE half)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (600:610:620))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (600:610:620))
    )
  )
)
