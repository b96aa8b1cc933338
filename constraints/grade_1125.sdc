# Speed grade: 1.125 GHz (18 x 62.5 MHz)
#
# The core clock's period in ps, set here alone for the grade. Each level's
# functional constraints are read after this file and derive the rest from
# it: the register-interface clock, the partition budgets between top and
# tile, and the scan ports' budgets. The port budgets of the top stay in ps
# as the specification gives them for the base.
set core_period 888
