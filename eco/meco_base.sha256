# -----------------------------------------------------------------------------
# meco_base.sha256  Sums of the tagged base of the 1 GHz grade
# -----------------------------------------------------------------------------
27849f8337f0783917f01d5b0f0430e9ca827758d7aeeeae77a29eaf2a634cdf  build/1g/layout/final.odb
9b3b8354d7b13bf435cf52495f41a1399d445a6140ee884cd43ec94fe94c4e9a  build/1g/layout/final.def
b08d4171184a0e018962074a08858ebe889c3fafce0da04691dbe6e3665705a4  build/1g/layout/final.gds
