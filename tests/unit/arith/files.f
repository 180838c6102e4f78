rtl/txs_cbrt_rom.sv
rtl/txs_recip_rom.sv
rtl/txs_cubic.sv
rtl/txs_pacing.sv
rtl/txs_cc_window.sv
tests/unit/arith/tb_txs_cc_window.sv
