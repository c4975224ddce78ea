# -----------------------------------------------------------------------------
# settings.tcl  Kit-update ECO settings of rri
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------

# Liberty of every flavour and corner, the RC setup and the extraction rules
# that the kit update derives from the installed kit
set kit_corners        {slow SS fast FF}
set kit_lib_groups     {AO INVBUF OA SIMPLE SEQ}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# A banned cell keeps its function. Its replacement is searched in this order
# of threshold flavours, the banned cell's own flavour first where allowed.
set swap_flavour_order {L R SL}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The same margins as the frozen layout's last repair
set eco_hold_margin    5
set eco_setup_margin   0
