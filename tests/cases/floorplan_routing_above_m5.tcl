# a partition setting that routes signals on M6, which the top owns
set signal_layers M2-M6
