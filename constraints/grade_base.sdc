# Speed grade: the 1.0625 GHz base (17 x 62.5 MHz)
#
# The core clock's period in ps, set here alone for the grade. Each level's
# functional constraints are read after this file and derive the rest from
# it: the register-interface clock, the partition budgets between top and
# tile, and the scan ports' budgets.
set core_period 941
