# Placement and routing run in laypnr, which takes the flow's OpenROAD scripts as they are.
PNR_EXE ?= /usr/local/bin/laypnr
