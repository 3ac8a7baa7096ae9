# Tool calls of the project's own checks

# Gate-level simulation of a file list, in four states and without the
# cells' timing. A check fills in {top} and {files}.
CHECK_SIM = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top {top} -f {files}

# Flat timing runs as OpenROAD Tcl in the router's timer
CHECK_TIMER = $(PNR_RUN)
