Sizing the encoder (r01)
========================

The requirements ask for about 50,000 cells and let the rotator count move between 1 and 3. We
synthesized the whole block at commit ebd5539 once for each value, with the project's synthesis
script and the functional constraints, and counted the cells that synthesis reports (registers
kept with their names, scan twins only, no layout buffers yet).

.. list-table::
   :header-rows: 1

   * - ROTATORS
     - Cells
     - Registers
     - Area (um2, macros included)
     - Distance from 50,000
   * - 1
     - 42,981
     - 14,660
     - 21,039
     - 7,019
   * - 2
     - 46,820
     - 14,945
     - 21,600
     - 3,180
   * - 3
     - 49,431
     - 15,230
     - 22,145
     - 569

Each rotator costs about 2,600 to 3,800 cells (a 256-bit rotator, its term register and the
wider same-row XOR). ROTATORS = 3 comes nearest, so it is the top's default from here on. The
largest column weight stays 8, which the store's two words a column limit, and a column of
weight 8 now takes 3 cycles against the 4 that its words take to arrive, so the encoder is never
the bottleneck for weight-8 matrices.

The encoder's own synthesis gave 18,309, 22,211 and 24,809 cells for 1, 2 and 3 rotators, and met
1,000 ps in each case by the synthesis estimate. Not checked here: the placed timing at 1 and 2,
which no later decision needs.
