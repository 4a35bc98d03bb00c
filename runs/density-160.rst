Metal density of the 160 MHz grade without fill (run density-160)
=================================================================

The grade's layouts carry no metal fill, like those of the 140 MHz grade
(integration notes, section Metal fill). The kit's density rules alone
(``run_drc.py --density_only --density_thr=4``, the command of
``make density-report``) ran on both final GDS files of the grade,
``base_spare/6_final.gds`` (MD5 ``ccfd0c6b5fe950c4c6f7d2882afbdfdd``) and
``narrow_spare/6_final.gds`` (MD5 ``168165980a8934514de62f226060afb5``), into
``build/grade_160/density/tical_160`` and ``tical_narrow_160``, in about
6 minutes each on 4 threads. They are the development build's GDS files,
which equal those of run ``signoff-1.4`` record for record apart from the
dates in their library and cell headers. Each layer's global density over the die:

==========  ==============  ====================  ============  ============
layer       ``tical_160``   ``tical_narrow_160``  kit minimum   kit maximum
==========  ==============  ====================  ============  ============
Activ       30.65%          30.94%                35%           55%
GatPoly     18.01%          16.84%                15%
Metal1      27.25%          28.47%                35%           60%
Metal2      12.91%          13.68%                35%           60%
Metal3      15.98%          16.86%                35%           60%
Metal4      13.29%          14.19%                35%           60%
Metal5      12.14%          12.59%                35%           60%
TopMetal1   6.74%           6.86%                 25%           70%
TopMetal2   0.00%           0.00%                 25%           70%
==========  ==============  ====================  ============  ============

No layer is over its maximum. The rules missed are those of the 140 MHz
layouts (run density): M1.j to M5.j, TM1.c, TM2.c and AFil.g in both
outlines, M2Fil.h to M5Fil.h in both, and M1Fil.h in the wide outline only::

    density: rules missed without fill: {'TM1.c', 'M2Fil.h', 'M4.j', 'M1.j', 'AFil.g', 'M1Fil.h', 'M2.j', 'M5Fil.h', 'TM2.c', 'M4Fil.h', 'M3Fil.h', 'M5.j', 'M3.j'}
    density: rules missed without fill: {'M2.j', 'M2Fil.h', 'TM2.c', 'M3.j', 'M3Fil.h', 'M4Fil.h', 'M5.j', 'TM1.c', 'M1.j', 'AFil.g', 'M4.j', 'M5Fil.h'}

The deck exits with 1 on each layout because rules are missed. As in
``make density-report``, the run counts as done when the log holds the
density lines. The sign-off does not run these rules on the block, and chip
fill must close them.
