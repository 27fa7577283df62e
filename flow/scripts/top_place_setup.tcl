# Top placement setup

source $::env(LONG_NETS_TCL)
source $::env(PORT_BUFFERS_TCL)
