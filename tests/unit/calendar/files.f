models/fakeram7_64x256.sv
models/ICGx1_ASAP7_75t_L.sv
rtl/txs_clock_gate.sv
rtl/txs_cal_ram.sv
rtl/txs_slot_scan.sv
rtl/txs_calendar.sv
tests/unit/calendar/tb_txs_calendar.sv
