# -----------------------------------------------------------------------------
# grade_1g_meco.mk  Build settings of rri_1g_meco, revision 2
# -----------------------------------------------------------------------------

# Included by the top Makefile under GRADE=1g_meco, with BUILD at
# build/1g_meco. Revision 2 is laid out as the 1 GHz grade is, with its kit,
# constraints, layout settings and spare islands, from a copy of the frozen
# RTL and testbench that carries revision 2's patches after the mend.

include flow/grade_1g.mk

DESIGN_FILE    := design_1g_meco.json
SIGNOFF_CONFIG := signoff/rri_1g_meco.toml
SOURCE_PATCHES := eco/mend_rtl.patch eco/mend_replay_rtl.patch eco/rev2_rtl.patch eco/mend_tb.patch eco/rev2_tb.patch eco/mend_rev2_tb.patch eco/mend_replay_tb.patch eco/mend_bench_tb.patch

PICTURE_PNG        := doc/layout_1g_meco.png
PICTURE_ROUTED_PNG := doc/layout_routed_1g_meco.png
