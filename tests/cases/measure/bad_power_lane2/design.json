{"top": "tcr_lane", "bench": {"top": "agung_tcr_tb", "instance": "dut.u_lane0"}}
