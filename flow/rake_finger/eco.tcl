# Partition edits of the ECO stage, ahead of its repairs (flow/lib/eco.tcl)

# Clock balance
# The clock stage balanced the register groups on estimated wires; here they
# are brought to the same target on the extraction.
set sram_lead 1.0
balance_to_sram_lead $sram_lead eco
