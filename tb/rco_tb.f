+incdir+tb
rtl/rco_pkg.sv
-y rtl
-y tb
+libext+.sv
tb/rco_model.sv
tb/rco_scoreboard.sv
tb/rco_tb.sv
