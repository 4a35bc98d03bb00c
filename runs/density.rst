Metal density without fill
==========================

The block carries no metal fill, by the convention that chip fill covers it
(integration notes, section Metal fill). To give chip integration the
figures, ``make density-report`` ran the kit's density rules alone
(``run_drc.py --density_only``) on both final GDS files of run
signoff-release, in about 6 minutes each on 8 threads. Each layer's global
density over the die:

==========  =========  ================  ============  ==================
layer       ``tical``  ``tical_narrow``  kit minimum   kit maximum
==========  =========  ================  ============  ==================
Activ       30.6%      30.8%             35%           55%
GatPoly     18.1%      17.1%             15%
Metal1      27.1%      28.1%             35%           60%
Metal2      12.8%      13.6%             35%           60%
Metal3      15.9%      16.8%             35%           60%
Metal4      13.4%      14.3%             35%           60%
Metal5      11.9%      12.4%             35%           60%
TopMetal1   6.7%       6.9%              25%           70%
TopMetal2   0.0%       0.0%              25%           70%
==========  =========  ================  ============  ==================

No layer is over its maximum. Every metal layer, TopMetal1 and Activ are
under their global minimum (rules M1.j to M5.j, TM1.c, TM2.c and AFil.g),
and Metal2 to Metal5 also miss the 25% minimum in some 800 x 800 um window
(M2Fil.h to M5Fil.h), as does Metal1 in the wide outline (M1Fil.h). These are
misses of the block alone, which chip fill must close. The sign-off does not
run these rules on the block.
