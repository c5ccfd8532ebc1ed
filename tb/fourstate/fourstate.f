+timescale+1ns/1ps
+define+FOURSTATE_NETLIST
tb/primitives/BB.sv
tb/primitives/DELAYG.sv
tb/primitives/CLKDIVF.sv
tb/primitives/ECLKSYNCB.sv
tb/primitives/IDDRX2F.sv
tb/primitives/IFS1P3DX.sv
tb/primitives/ODDRX1F.sv
tb/primitives/OFS1P3BX.sv
tb/primitives/OFS1P3DX.sv
tb/fourstate/EHXPLLL.sv
tb/fourstate/fourstate_link.sv
tb/fourstate/fourstate_sram.sv
tb/fourstate/fourstate_tb.sv
