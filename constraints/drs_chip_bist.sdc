# The memory BIST runs with the operating clocks, ports and mode pins, so its
# constraints are those of operation.
source [file join [file dirname [info script]] drs_chip_func.sdc]
