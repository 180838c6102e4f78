tb/txs_tb_hold_check.sv
tb/shuffle_txs_tb.sv
