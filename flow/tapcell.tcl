# ==========================================================================
# tapcell.tcl : rows cut at the macros
# ==========================================================================

# The kit needs no tap cells. Row pieces shorter than 30 um, such as
# those between the labeler's macros, are dropped: no core strap need
# cross them, so their rails would be left unconnected.
cut_rows -row_min_width 30.0
