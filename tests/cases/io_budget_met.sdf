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
        (INTERCONNECT host_clk\$tr_io/O \$gbuf\$host_clk\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$host_clk\$TRELLIS_IO_IN/CLKO host_data\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT host_data\[0\]\$tr_io/O host_data\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT host_data\[0\]\$tr_io\$IOL/INDD host_data\[0\]\$tr_io\$IOL/DI (100:100:100) (100:100:100))
        (INTERCONNECT host_data\[0\]\$tr_io\$IOL/IOLDO host_data\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT host_data\[0\]\$tr_io\$IOL/IOLTO host_data\[0\]\$tr_io/IOLTO (50:50:50) (50:50:50))
        (INTERCONNECT host_data\[0\]\$tr_io\$IOL/INFF host_data\[0\]\$tr_io\$IOL/TXDATA0 (352:414:476) (352:414:476))
        (INTERCONNECT link_a_clk\$tr_io/O link_a\.phy\.edge_sync/ECLKI (250:250:250) (250:250:250))
        (INTERCONNECT link_a\.phy\.edge_sync/ECLKO link_a\.phy\.edge_clk\$eclk7_0\$buffer/ECLKI (100:100:100) (100:100:100))
        (INTERCONNECT link_a\.phy\.edge_clk\$eclk7_0\$buffer/ECLKO link_a_data\[0\]\$tr_io\$IOL/ECLK (0:0:0) (0:0:0))
        (INTERCONNECT link_a_data\[0\]\$tr_io/O link_a_data\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT core_reference_clk\$tr_io/O core_pll\.pll/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT core_pll\.pll/CLKOP \$gbuf\$sram_clk/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT \$gbuf\$sram_clk/CLKO sram_clk\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sram_clk/CLKO sram_address\[0\]\$tr_io\$IOL/CLK (20:20:20) (20:20:20))
        (INTERCONNECT sram_clk\$tr_io\$IOL/IOLDO sram_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sram_address\[0\]\$tr_io\$IOL/IOLDO sram_address\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$host_clk\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sram_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "ECLKSYNCB")
    (INSTANCE link_a\.phy\.edge_sync)
  )
  (CELL
    (CELLTYPE "TRELLIS_ECLKBUF")
    (INSTANCE link_a\.phy\.edge_clk\$eclk7_0\$buffer)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE host_data\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK INFF (500:500:500) (500:500:500))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
      (SETUPHOLD (negedge TXDATA0) (posedge CLK) (100:100:100) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE link_a_data\[0\]\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE sram_clk\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE sram_address\[0\]\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE host_data\[0\]\$tr_io)
  )
)
