# Platform list, plus DFFHQx4 and DFFLQx4, which have Q and no scan twin. SDF* and ICG* are kept out of synthesis
# and enter by the scan script and the clock-gate wrapper.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
