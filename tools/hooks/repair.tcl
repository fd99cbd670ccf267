# =====================================================================
# repair.tcl   router settings for every repair of the layout
# =====================================================================

# The repair also buffers nets against the noise of their neighbours,
# which no limit of this design asks for. At the top one round of it
# added about 60,000 buffers around the partitions and overflowed the
# global route.
set_signoff_parts -noise_cures 0
