# Settings fault of the bad top case, read after the top's own settings
set signal_layers M2-M8
