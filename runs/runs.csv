run,netlist,core_sites_rows,stage_reached,setup_wns_ps,setup_tns_ps,worst_setup_slack_ps,hold_func_ps,hold_shift_ps,overflow,drc,cell_area_um2,utilization_pct,record
001a,14327 cells 2569 flops,974x318,6_global_place (placer stopped),,,,,,not run,not run,,,001-placer-held-fence.rst
001b,14327 cells 2569 flops,974x318,9_detail_place,0,0,18.4,21.6,7.3,not run,not run,2463.2,54.5,001-placer-held-fence.rst
002,14327 cells 2569 flops,945x308,9_detail_place,0,0,17.3,19.9,7.5,not run,not run,2461.1,58.0,002-lane-outline.rst
003a,13925 cells 2647 flops,945x308,9_detail_place (fence only),0,0,15.9,30.0,7.4,not run,not run,,,003-capture-flops-held.rst
003b,13925 cells 2647 flops,945x308,9_detail_place (held for global placement only),0,0,15.8,27.9,7.3,not run,not run,,,003-capture-flops-held.rst
003c,13925 cells 2647 flops,945x308,9_detail_place,0,0,14.2,27.5,7.5,not run,not run,2443,57.6,003-capture-flops-held.rst
004a,17615 cells 3267 flops,945x308,9_detail_place,0,0,11.1,24.9,7.5,not run,not run,3040.0,71.6,004-outline-at-ten-samples.rst
004b,17615 cells 3267 flops,1050x342,9_detail_place,0,0,25.6,15.4,7.6,not run,not run,3062.5,58.5,004-outline-at-ten-samples.rst
004c,17615 cells 3267 flops,1050x342,9_detail_place (no RVT flops in repair),0,0,11.4,17.9,7.4,not run,not run,3057.4,58.4,004-outline-at-ten-samples.rst
005,17648 cells 3267 flops,1050x342,9_detail_place,0,0,27.8,20.3,7.5,not run,not run,3055.0,58.3,
006a,17648 cells 3267 flops,1050x342,10_cts (ICGx2 gates; four capture buffers),,,,,,not run,not run,,,006-lane-back-end.rst
006b,17648 cells 3267 flops,1050x342,12_global_route (layer adjustment 0.25),0,0,19.2,7.8,7.8,1,not run,3173,61,006-lane-back-end.rst
006c,17648 cells 3267 flops,1050x342,14_final (tree skew bound 40 ps; first sign-off),0,0,28.1,7.0,7.0,0,0,3173,61,006-lane-back-end.rst
006d,17648 cells 3267 flops,1050x342,14_final,0,0,24.5,7.7,7.7,0,0,3168,61,006-lane-back-end.rst
top-001,32592 cells 4733 flops (lanes as placed views),5185x516,10_detail_place,-352.7,-4793.5,71.1,20.6,20.6,not run,not run,5871.0,41.2,top-001-placement-on-placed-lanes.rst
top-002,32592 cells 4733 flops (lanes as placed views),5185x516,10_detail_place (scan_in into the lanes' ADC chains bounded),0,0,71.0,20.7,,not run,not run,5871.0,41.2,top-002-scan-input-bound.rst
007,17648 cells 3267 flops,1050x342,14_final (75 ps clk_test source latency on clk_core in shift; not kept),0,0,,,,0,not run,,,007-shift-clock-offset.rst
top-003,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (routed; whole sign-off),0,0,43.8,8.4,6.3,0,0,5927,73.8,top-003-back-end.rst
top-004,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (whole sign-off recorded; IR VSS 2.502%),0,0,43.8,8.4,6.3,0,0,5927,73.8,top-004-whole-signoff-recorded.rst
top-005e,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (bump-fed grid; built from scratch),0,0,36.8,9.4,9.4,0,0,,,top-005-ir-grid.rst
top-006,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (clk_test legs; build of top-005),0,0,28.1,9.6,8.9,0,not run,,,top-006-test-legs.rst
signoff-001 lane,17648 cells 3267 flops,1050x342,14_final (clean rebuild; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3138.5,60.5,signoff-001-clean-rebuild.rst
signoff-001 top,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (clean rebuild; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-001-clean-rebuild.rst
eco-001 lane,17739 cells 3269 flops (patched; layout is 1.0's plus 24 cells),1050x342,14_final (ECO on the routed 1.0 lane; development build),0,0,29.0,7.0,7.0,0,0,3141.0,60.6,eco-001-lane-resets.rst
signoff-002 lane,17648 cells 3267 flops,1050x342,14_final (clean rebuild of 1.0; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3138.5,60.5,signoff-002-release-1.1.rst
signoff-002 top,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (clean rebuild of 1.0; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-002-release-1.1.rst
signoff-002 lane 1.1,17739 cells 3269 flops (patched; layout is 1.0's plus 24 cells),1050x342,14_final (ECO; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3141.0,60.6,signoff-002-release-1.1.rst
signoff-002 top 1.1,32584 cells 4733 flops (1.1 lanes as routed views),5185x516,16_fill (1.0 layout; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-002-release-1.1.rst
grade-001 lane 1.1 at 909 ps,17739 cells 3269 flops (release 1.1),1050x342,14_final of release 1.1 timed at the grade (sign-off timing),-59.3,,-59.3,7.0,7.0,0,0,3141.0,60.6,grade-001-plan.rst
grade-001 top 1.1 at 909 ps,32584 cells 4733 flops (release 1.1),5185x516,16_fill of release 1.1 timed at the grade (sign-off timing; flat -75.0 ps),-58.0,,-58.0,9.5,9.0,0,0,6127.6,74.4,grade-001-plan.rst
grade-002 a1 lane,17624 cells 3269 flops (909 ps high effort),1050x342,14_final (sign-off: frozen pins fail),0,0,29.0,6.5,6.5,0,0,3188.2,,grade-002-implementation.rst
grade-002 a2 lane,17624 cells 3269 flops,1050x342,14_final (pins of 1.1; layout and timing checks pass),0,0,29.9,5.1,5.1,0,0,3206.4,,grade-002-implementation.rst
grade-002 a2 top,32726 cells 4733 flops,5185x516,13_global_route (one track of overflow at SRAM 2),,,,,,1,not run,,,grade-002-implementation.rst
grade-002 a5 top,32726 cells 4733 flops,5185x516,16_fill (M6 free over the SRAMs; router's timing),0,0,17.6,10.4,10.1,0,0,,,grade-002-implementation.rst
grade-002 a6 lane,17735 cells 3269 flops (new port budgets),1050x342,14_final (sign-off: all but record pass),0,0,15.1,5.3,5.3,0,0,3197.4,,grade-002-implementation.rst
grade-002 a6 top,32726 cells 4733 flops,5185x516,16_fill (router's timing; flat shift hold -1.4 ps),0,0,18.4,9.3,9.3,0,0,,,grade-002-implementation.rst
grade-002 a7 top,32726 cells 4733 flops,5185x516,16_fill (test leg chosen again; flat setup -2.5 ps),0,0,10.2,10.2,10.2,0,0,,,grade-002-implementation.rst
grade-002 a9 top,32726 cells 4733 flops,5185x516,16_fill (30 hold buffers out; shift hold -0.4 ps),0,0,14.8,10.2,-0.4,0,0,,,grade-002-implementation.rst
grade-002 a10 lane,17735 cells 3269 flops,1050x342,14_final (whole sign-off; SIGNOFF PASS),0,0,15.1,5.3,5.3,0,0,3197.4,59.6,grade-002-implementation.rst
grade-002 a10 top,32726 cells 4733 flops (grade lanes as routed views),5185x516,16_fill (25 hold buffers out after routing; whole sign-off; SIGNOFF PASS),0,0,17.0,9.9,9.9,0,0,6117.4,,grade-002-implementation.rst
signoff-004 lane,17648 cells 3267 flops,1050x342,14_final (clean rebuild of 1.0 from e606264; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3138.5,60.5,signoff-004-release-1.2.rst
signoff-004 top,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (clean rebuild of 1.0; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-004-release-1.2.rst
signoff-004 lane 1.1,17739 cells 3269 flops (patched; layout is 1.0's plus 24 cells),1050x342,14_final (ECO; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3141.0,60.6,signoff-004-release-1.2.rst
signoff-004 top 1.1,32584 cells 4733 flops (1.1 lanes as routed views),5185x516,16_fill (1.0 layout; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-004-release-1.2.rst
signoff-004 lane 1.2,17735 cells 3269 flops,1050x342,14_final (grade; SIGNOFF PASS),0,0,15.1,5.3,5.3,0,0,3197.4,61.6,signoff-004-release-1.2.rst
signoff-004 top 1.2,32718 cells 4733 flops (grade lanes as routed views),5185x516,16_fill (grade; SIGNOFF PASS; clk_test at lane 0 +11.3 ps),0,0,17.0,9.9,9.9,0,0,6117.4,,signoff-004-release-1.2.rst
grade-003 top,32718 cells 4733 flops (grade lanes as routed views),5185x516,16_fill (clk_test legs retimed by threshold voltage after routing; whole sign-off; SIGNOFF PASS),0,0,17.0,9.9,9.9,0,0,6117.4,,grade-003-test-legs.rst
signoff-005 lane,17648 cells 3267 flops,1050x342,14_final (clean rebuild of 1.0 from d7c9979; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3138.5,60.5,signoff-005-release-1.2.rst
signoff-005 top,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (clean rebuild of 1.0; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-005-release-1.2.rst
signoff-005 lane 1.1,17739 cells 3269 flops (patched; layout is 1.0's plus 24 cells),1050x342,14_final (ECO; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3141.0,60.6,signoff-005-release-1.2.rst
signoff-005 top 1.1,32584 cells 4733 flops (1.1 lanes as routed views),5185x516,16_fill (1.0 layout; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-005-release-1.2.rst
signoff-005 lane 1.2,17735 cells 3269 flops,1050x342,14_final (grade; SIGNOFF PASS),0,0,15.1,5.3,5.3,0,0,3197.4,61.6,signoff-005-release-1.2.rst
signoff-005 top 1.2,32718 cells 4733 flops (grade lanes as routed views),5185x516,16_fill (grade with clk_test legs retimed; SIGNOFF PASS; clk_test within -3.4 to +8.1 ps),0,0,17.0,9.9,9.9,0,0,6117.4,,signoff-005-release-1.2.rst
power-002 l1 lane,release 1.1 RTL (synthesis with a price on power),1050x342,14_final (power check alone: 12.457 mW),,,,,,0,,,,power-002-implementation.rst
power-002 l2 lane,patches 01 and 02,1050x342,14_final (threshold voltages after routing: 10.664 mW; recovery kept the routed slack; worst hold +6.9 ps),0,0,22.1,,,0,,,,power-002-implementation.rst
power-002 l3 lane,patches 01 and 02,1050x342,14_final (recovery keeps 10 ps and the boundary cones; whole sign-off: all but rtl pass),,,,,,0,0,,,power-002-implementation.rst
power-002 l4 lane,16110 cells 3269 flops (FIFO words as one packed vector),1050x342,14_final (whole sign-off; SIGNOFF PASS; 10.769 mW),0,0,16.2,6.1,6.1,0,0,2867.8,55.3,power-002-implementation.rst
power-002 t1 top,patches 11 to 18 (on l2's lane),5185x516,13_global_route (one track of overflow at SRAM 1's east edge),,,,,,1,not run,,,power-002-implementation.rst
power-002 t2 top,patches 11 to 18,5185x516,16_fill (M6 free over the SRAMs; own cells 20.79 mW from the cell table),,,,,,0,,,,power-002-implementation.rst
power-002 t3 top,patches 11 to 18 (on l4's lane),5185x516,13_global_route (one track of overflow above SRAM 1),,,,,,1,not run,,,power-002-implementation.rst
power-002 t4 top,patches 11 to 18,5185x516,16_fill (route adjustment 0.10; hierarchy clk_core skew 106.8 ps; worst hold +9.5 ps),0,0,10.0,,,0,0,,,power-002-implementation.rst
power-002 t5 top,patches 11 to 18,5185x516,16_fill (release 1.1 tree buffers; hierarchy skew 134.8 ps),,,,,,0,,,,power-002-implementation.rst
power-002 t6 top,30366 cells 4637 flops (patches 11 to 18 but 16),5185x516,16_fill (whole sign-off: 29 checks pass; clk_test at lane 0 +13.3 ps routed),,,,,,0,0,,,power-002-implementation.rst
power-002 t7 top,30366 cells 4637 flops (low-power lanes as routed views),5185x516,16_fill (leg buffers BUFx3 to BUFx5 allowed; whole sign-off: all but levels pass; own cells 21.42 mW),0,0,16.6,9.2,5.1,0,0,5732.4,73.3,power-002-implementation.rst
signoff-006 lane,17648 cells 3267 flops,1050x342,14_final (clean rebuild of 1.0 from bacd9ce; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3138.5,60.5,signoff-006-release-1.3.rst
signoff-006 top,32584 cells 4733 flops (lanes as routed views),5185x516,16_fill (clean rebuild of 1.0; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-006-release-1.3.rst
signoff-006 lane 1.1,17739 cells 3269 flops (patched; layout is 1.0's plus 24 cells),1050x342,14_final (ECO; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3141.0,60.6,signoff-006-release-1.3.rst
signoff-006 top 1.1,32584 cells 4733 flops (1.1 lanes as routed views),5185x516,16_fill (1.0 layout; SIGNOFF PASS),0,0,30.3,9.5,9.0,0,0,6127.6,74.4,signoff-006-release-1.3.rst
signoff-006 lane 1.2,17735 cells 3269 flops,1050x342,14_final (grade; SIGNOFF PASS),0,0,15.1,5.3,5.3,0,0,3197.4,61.6,signoff-006-release-1.3.rst
signoff-006 top 1.2,32718 cells 4733 flops (grade lanes as routed views),5185x516,16_fill (grade; SIGNOFF PASS),0,0,17.0,9.9,9.9,0,0,6117.4,74.3,signoff-006-release-1.3.rst
signoff-006 lane 1.3,16110 cells 3269 flops (low-power patches),1050x342,14_final (low power; SIGNOFF PASS; 10.769 mW),0,0,16.2,6.1,6.1,0,0,2867.8,55.3,signoff-006-release-1.3.rst
signoff-006 top 1.3,30366 cells 4637 flops (low-power lanes as routed views),5185x516,16_fill (low power; SIGNOFF PASS; own cells 21.416 mW),0,0,16.6,9.2,5.1,0,0,5732.4,73.3,signoff-006-release-1.3.rst
signoff-007 lane,17648 cells 3267 flops,1050x342,14_final (clean rebuild of 1.0 from 9de1cb1; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3138.5,60.5,signoff-007-idle-frame-flags.rst
signoff-007 top,32473 cells 4733 flops (lanes as routed views),5185x516,16_fill (1.0 top laid out again at f69ac02; SIGNOFF PASS),0,0,45.9,8.8,8.8,0,0,6013.1,73.0,signoff-007-idle-frame-flags.rst
signoff-007 lane 1.1,17746 cells 3270 flops (patched; layout is 1.0's plus 27 cells),1050x342,14_final (ECO; SIGNOFF PASS),0,0,29.0,7.0,7.0,0,0,3141.6,60.6,signoff-007-idle-frame-flags.rst
signoff-007 top 1.1,32473 cells 4733 flops (1.1 lanes as routed views),5185x516,16_fill (1.0 layout of f69ac02; SIGNOFF PASS),0,0,45.9,8.8,8.8,0,0,6013.1,73.0,signoff-007-idle-frame-flags.rst
signoff-007 lane 1.2,18036 cells 3270 flops,1050x342,14_final (grade; SIGNOFF PASS),0,0,27.4,6.6,6.6,0,0,3196.4,61.6,signoff-007-idle-frame-flags.rst
signoff-007 top 1.2,32736 cells 4733 flops (grade lanes as routed views),5185x516,16_fill (grade; SIGNOFF PASS),0,0,34.7,9.8,9.8,0,0,6109.6,74.2,signoff-007-idle-frame-flags.rst
signoff-007 lane 1.3,16363 cells 3270 flops (low-power patches),1050x342,14_final (low power at f276cbc; SIGNOFF PASS; 10.644 mW),0,0,16.5,7.2,4.9,0,0,2887.0,55.7,signoff-007-idle-frame-flags.rst
signoff-007 top 1.3,30337 cells 4637 flops (low-power lanes as routed views),5185x516,16_fill (low power at f276cbc; SIGNOFF PASS; own cells 21.305 mW),0,0,17.1,9.3,9.3,0,0,5693.2,72.8,signoff-007-idle-frame-flags.rst
