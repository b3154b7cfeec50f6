# Outline of the two-evaluator derivative, um. The core is sized by the freeze rule (48%
# starting utilization, height over width 1.4) on the derivative's netlist at its freeze, with
# flow/floorplan.py --size, and fixed from then on; the die adds the base's margins.
N2_CORE := 1662.24 2328.48
N2_DIE := 1682.40 2351.16
