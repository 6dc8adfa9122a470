# BRC memory BIST mode

# Reuse the functional constraints, because the BIST run uses the functional
# clocks and pins and is started and observed over the ring.
source [file join [file dirname [info script]] brc_func.sdc]
