# effort is not kept in the database, so every stage pins it
set_effort normal

# no crosstalk buffering
# Repair also buffers nets that switching neighbours could flip, which no
# limit asks for and the crowded channels have no room for.
set_signoff_parts -noise_cures 0

# Extraction of a routed layout that still has shorts and opens is kept,
# so that timing can be reported on a first pass.
set ::extraction_options {-allow_connection_faults}
