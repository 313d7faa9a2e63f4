# Power-virus ECO on the timing-closed database: straps, vias and spread clock
# buffers where the virus run's IR map shows hot spots. Not written yet, since
# the flow has no routed database yet.
