=====================================
DC electromigration on the power grid
=====================================

The sign-off IR analysis writes the current in every resistor of its grid model for each supply
net (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in the sign-off output), but it does not
judge current density. ``flow/scripts/check_em.py`` compares these currents with the DC limits
of the technology LEF (``DCCURRENTDENSITY AVERAGE``), which are in mA per um of width on routing
layers and in mA per cut on cut layers. It runs in the OpenROAD Python shell::

   openroad -python -no_splash -exit -threads 1 flow/scripts/check_em.py \
     $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef build/signoff/zenith_sar/ir \
     build/flow/results/6_final.odb

Method
======

A row with the same layer at both nodes is a wire segment. Its width is taken from the net's
own shapes on that layer in the layout. These are the special wires, the enclosures of the
grid's vias, the block pins, and the supply pins of the cells and SRAMs, on which the grid ends
(the Metal1 rails and the SRAMs' Metal4 stripes). As in the solver, the width is measured across
the main direction of the segment. At each point along the segment the widest shape is taken,
and the narrowest of these is used, so a segment that leaves a rail for a pin finger is judged
on the finger.

A row with two layers is a via. The solver moves the nodes of a via onto grid nodes up to 5 um
away, so the row is matched to the nearest via between the same two layers within 5 um of its
outline. The rows matched to one via are added and shared among all of its cuts. This matters
for the 36-cut vias on the SRAM pins, which the solver splits into two or three rows each. On
this layout every other via has exactly one row.

The check fails on a segment over its limit, on a segment with no shape or via under it, on a
layer without a limit, on a limit given as a table, and on any line that cannot be read. It
reads every ``*.current.csv`` in the folder and fails if there is none.

Result
======

The layout checked is an intermediate one, the routed database of the route stage before the
hold ECO, with the sign-off IR analysis run on it. It is not the final layout. The check read
286,494 VDD rows and 276,870 VSS rows and took 18 s on one thread.

.. code-block:: text

   VDD   Metal1        239852      1   0.2947     0.0766   0.260 um  (1900.510, 567.000)-(1900.555, 566.500)
   VSS   Metal1        229392      1   0.1661     0.0731   0.440 um  (1926.510, 563.220)-(1928.640, 563.220)
   PASS em: worst ratio 0.2947 on VDD Metal1 at (1900.510, 567.000)-(1900.555, 566.500)

.. list-table:: Worst ratio of current to limit
   :header-rows: 1

   * - Layer
     - Limit
     - VDD rows
     - VDD worst
     - VSS rows
     - VSS worst
   * - Metal1
     - 1 mA/um
     - 239,852
     - 0.2947
     - 229,392
     - 0.1661
   * - Via1, Via2, Via3
     - 0.4 mA/cut
     - 4,843
     - 0.0359
     - 4,871
     - 0.0288
   * - Metal4
     - 2 mA/um
     - 4,304
     - 0.0002
     - 4,528
     - 0.0002
   * - Via4
     - 0.4 mA/cut
     - 9,597
     - 0.0359
     - 9,755
     - 0.0288
   * - Metal5
     - 2 mA/um
     - 5,397
     - 0.0005
     - 5,698
     - 0.0002
   * - TopVia1
     - 1.4 mA/cut
     - 5,947
     - 0.0239
     - 5,999
     - 0.0192
   * - TopMetal1
     - 15 mA/um
     - 6,868
     - 0.0000
     - 6,885
     - 0.0000

The highest densities are on the row at y = 563.22 to 567.00 um near x = 1900 um, where three
clock trunk buffers (``sg13g2_buf_8``) draw about 55 uA each. The worst VDD segment is a pin
finger of a fourth trunk buffer on that row. The solver chains the rail nodes through the pin of
that cell, so in its model the 0.26 um finger carries the rail current of 0.0766 mA. The rail
segment next to it carries the same current on 0.44 um, a ratio of 0.174. The worst VSS segment
is on the rail itself, beside the same buffers. Every
via stack from the rails to TopMetal1 carries the current of the rails that it feeds, and the
worst stack (0.1005 mA) uses 0.036 of the limit of its seven-cut vias and 0.024 of its three
TopVia1 cuts. Metal2 and Metal3 have no wire rows, because the grid crosses them only in via
stacks.

The solver holds the TopMetal1 straps, which are the block's supply pins, at the supply voltage,
so they carry no current in this analysis (the largest row is 1.3e-14 A). Their current from the
chip grid is therefore not checked here. An even share of the 45.9 mA of VDD (55.1 mW at 1.2 V
in the analysis) among the 43 VDD straps is 1.07 mA a strap, 0.024 of the 45 mA that a 3 um
strap may carry.

Failing inputs
==============

Each of these copies of the inputs was run once and failed with exit status 1, except the last.

.. list-table::
   :header-rows: 1

   * - Input
     - Lines printed
   * - The VDD rail segment at (1900.035, 567.000)-(1900.510, 567.000) with its current
       multiplied by 1e4
     - ``VDD Metal1: 1 of 239852 segments over the limit`` and ``FAIL em: 1 failed check,
       worst ratio 1741.3636 on VDD Metal1``
   * - Metal1 limit lowered from 1 to 0.1 mA/um
     - ``VDD Metal1: 43 of 239852 segments over the limit``,
       ``VSS Metal1: 32 of 229392 segments over the limit`` and ``FAIL em: 2 failed checks,
       worst ratio 2.9469``
   * - Via1 limit removed
     - ``VDD Via1: the technology LEF gives no DCCURRENTDENSITY`` (and the same for VSS)
   * - Metal2 limit written as a width table
     - ``unread DCCURRENTDENSITY form``
   * - The same rail segment moved 1 um off the rail
     - ``VDD Metal1: 1 of 239852 segments on no shape or via``
   * - One Metal1 to Metal2 via row moved 25 um away from its stack
     - ``VDD Via1: 1 of 4843 segments on no shape or via``
   * - A current replaced by ``n/a``, a changed header, a file for a net that the layout does
       not have, an empty folder, a missing layout
     - ``FAIL em`` with the line number or the name
   * - A layout file that is not a database
     - OpenROAD aborts with exit status 134

Not checked
===========

The runs above called the script directly, not through ``make check-em``. The limits are used
as the LEF gives them, one value a layer, with no dependence on width or temperature. AC limits
(RMS and peak) on signal nets are not part of this check.

Final layout
============

``make signoff`` at b6bfbd5 ran the check on the final database with that run's IR currents
(242,787 VDD and 232,481 VSS Metal1 segments among the rest):

.. code-block:: text

   VDD   Metal1        242787      1   0.1307     0.0575   0.440 um  (403.395, 582.120)-(405.600, 582.120)
   VDD   Via1            4843    0.4   0.0152     0.0427     7 cuts  (55.160, 786.240)
   VDD   TopVia1         5947    1.4   0.0102     0.0427     3 cuts  (55.160, 786.240)
   VSS   Metal1        232481      1   0.1330     0.0346   0.260 um  (333.230, 601.350)-(333.395, 601.020)
   PASS em: worst ratio 0.1330 on VSS Metal1 at (333.230, 601.350)-(333.395, 601.020)

The TopMetal1 straps read no current, because the IR analysis feeds each supply over its 43
TopMetal1 pins as ideal sources.

Reading of the cut-layer limits
===============================

The kit's technology LEF gives one value per cut layer (0.4 on Via1 to Via4, 1.4 on TopVia1).
The check reads it as mA per cut, as the LEF's comments and the platform's documentation of
these values do. Read as mA per square um of cut area, the reading that the LEF standard gives
for cut layers, the 0.19 um cuts of Via1 to Via4 would stand at about 0.99 of their limit on
this layout. That reading has not been settled against the kit's own documentation, which was
not read here, so the via figures are listed as an open question.
