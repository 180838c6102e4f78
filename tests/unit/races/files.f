../../../models/fakeram_256x128.sv
../../../models/fakeram7_64x256.sv
../../../models/ICGx1_ASAP7_75t_L.sv
../../../rtl/txs_clock_gate.sv
../../../rtl/txs_cb_ram.sv
../../../rtl/txs_cal_ram.sv
../../../rtl/txs_cbrt_rom.sv
../../../rtl/txs_recip_rom.sv
../../../rtl/txs_cubic.sv
../../../rtl/txs_pacing.sv
../../../rtl/txs_cc_window.sv
../../../rtl/txs_slot_scan.sv
../../../rtl/txs_calendar.sv
../../../rtl/txs_intake.sv
../../../rtl/txs_update_ctl.sv
../../../rtl/txs_cand_queue.sv
../../../rtl/txs_slice.sv
tb_slice_races.sv
