# outline frozen with the RTL of release 1.0
export DIE_AREA = 0 0 324.00 164.16
export CORE_AREA = 2.16 2.16 321.84 162.00
