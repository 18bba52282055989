# ----------------------------------------------------------------------
# density_bad.tcl
# Free area of the bank cut by a soft blockage
# ----------------------------------------------------------------------

# A 60 x 60 um soft blockage in the logic east of the SRAM columns takes
# about a fifth of the free rows, so the same cells fill more than the
# density limit.
set block [ord::get_db_block]
set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu 70.0] [ord::microns_to_dbu 60.0] \
  [ord::microns_to_dbu 130.0] [ord::microns_to_dbu 120.0]]
$blockage setSoft
