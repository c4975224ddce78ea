# -----------------------------------------------------------------------------
# meco_base.sha256  Sums of the tagged base of the 1 GHz grade
# -----------------------------------------------------------------------------
2be1b84efb9797c6dae7c76bad1384c279e337b4501f0905710c5f9c3d515979  build/1g/layout/final.odb
2fb5c09c1d3ae86418fa8fd573ae8940f24aa5498008900c2cc2087c58a8c9c1  build/1g/layout/final.def
cd02224631153f70e35d42691a9bd3e6a3ca5bbdede1a2de330eecbea67c6104  build/1g/layout/final.gds
