+incdir+tb
rtl/rco_pkg.sv
tb/rco_tb_sram.sv
-y rtl
-y tb
+libext+.sv
tb/rco_model.sv
tb/rco_scoreboard.sv
tb/rco_tb.sv
