../../../models/ICGx1_ASAP7_75t_L.sv
../../../rtl/txs_clock_gate.sv
../../../rtl/txs_update_ctl.sv
tb_update_ctl.sv
