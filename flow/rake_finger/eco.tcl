# Partition edits of the ECO stage, ahead of its repairs (flow/lib/eco.tcl)

# Clock balance
# The clock stage balanced the register groups on estimated wires; here they
# are brought to the same target on the extraction.
set sram_lead 1.0
balance_to_sram_lead $sram_lead eco

# Antenna rounds route only the nets that get a diode (DRT-0352 in run 49's
# first plain round). Run 52's route left two nets over the ratio, and two
# such rounds cleared them.
set eco_antenna_rounds 0
set eco_incremental_antenna_rounds 3
