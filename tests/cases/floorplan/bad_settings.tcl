# Settings faults of the bad floorplan case, read after the flow's own
set signal_layers M2-M6
set macro_lefs {lef/fakeregfile_128x64.lef}
