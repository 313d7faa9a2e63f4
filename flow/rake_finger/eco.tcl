# Partition edits of the ECO stage, ahead of its repairs (flow/lib/eco.tcl)

# Clock balance
# The clock stage balanced the register groups on estimated wires; here they
# are brought to the same target on the extraction.
set sram_lead 1.0
balance_to_sram_lead $sram_lead eco

# No antenna rounds after the stage's route (DRT-0352 in run 49's first
# round); what is left shows in eco.antenna.rpt and at sign-off.
set eco_antenna_rounds 0
