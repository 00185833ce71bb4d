# Tools of the timing ECO

# Equivalence of an ECO netlist against the frozen netlist
EQUIV_ECO := tools/eqcheck/eco.sh
