Bucket width from the first synthesis
=====================================

The lane was synthesized at the slow corner with each of the three accepted bucket widths, from the
same RTL (commit 914cb23, with only ``BUCKET_WORDS`` changed in the package), with the project's
synthesis script and ``constraints/hte_lane_func.sdc``. Registers are kept by name, so the counts
include every pipeline and table register. The figures are the synthesis tool's own count, before
scan flops, repair buffers and the clock tree.

.. list-table::
   :header-rows: 1

   * - ``BUCKET_WORDS``
     - SRAMs per lane
     - IPv4 hosts per copy
     - cells
     - registers
     - area (um2, macros included)
     - against the planned 24,000 cells
   * - 3
     - 6
     - 3,072
     - 26,056
     - 6,908
     - 12,393
     - +8.6%
   * - 4
     - 8
     - 4,096
     - 28,414
     - 7,408
     - 15,535
     - +18.4%
   * - 5
     - 10
     - 5,120
     - 30,849
     - 7,912
     - 18,675
     - +28.5%

Each word of a bucket adds about 2,400 cells and 500 registers (two read registers of 128 bits,
two SEC-DED decoders and the slot compares), while about 19,000 cells do not depend on the width:
the connected-subnet table (16 entries of 150 bits), the write FIFO, the glean queue and the
request pipeline. The registers are about 1,400 above the plan's estimate for the same reason.

Three words come nearest the planned lane size, so ``BUCKET_WORDS`` is set to 3. A lane then has
six macros in three facing pairs, and a copy of the table holds 3,072 IPv4 hosts, the lower end of
the accepted range. The floorplan for three words is derived in the specification.

Not run: placement at four or five words. The comparison rests on synthesis counts only.
