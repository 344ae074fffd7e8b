# SUPPLY PADS TO THE RING
source flow/pad_straps.tcl
