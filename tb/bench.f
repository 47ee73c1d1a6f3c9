tb/lce_tb_ring_master.sv
tb/meknes_lce_tb.sv
