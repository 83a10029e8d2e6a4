First synthesis counts
======================

The lane and the top were synthesized at the slow corner with the registers kept by name and polarity,
flip-flops mapped to LVT ``DFFHQN`` cells (which have scan twins) and logic free to use LVT, RVT and SLVT.
The lane was first built at the plan's four words per bucket, and the count was passed on at once, because
``BUCKET_WORDS`` was to be set from it. The specification then chose three words, and the lane and the top
were built again. The netlist is flat, so the tool gives no count by module.

.. list-table:: Lane
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - Plan
     - lane-synth-1 (4 words)
     - lane-synth-2 (3 words)
   * - standard cells
     - 24,000
     - 28,406
     - 27,198
   * - registers
     - about 6,000
     - 7,408
     - 7,086
   * - clock gates (kept from the RTL)
     - 
     - 28
     - 28
   * - SRAMs
     - 8
     - 8
     - 6
   * - standard-cell area (um2)
     - 3,800
     - 4,299
     - 4,158
   * - SLVT share of cells
     - at most 32%
     - 2.8%
     - 
   * - setup by the tool's layout estimate
     - 
     - met, 4 ps to spare
     - met

At four words the lane came out 18% over the planned 24,000 cells and 23% over the planned registers. The
worst path by ideal clocks ran from the read word into the SEC-DED correction (``s2_word`` to ``s3_data``,
-65 ps before any repair), which placement closed.

.. list-table:: Top, with the lanes as black boxes timed by the lane's SS view
   :header-rows: 1
   :widths: 40 30 30

   * - 
     - Plan
     - top-synth-1 (3 words)
   * - top's own standard cells
     - about 22,000 (17,000 in the requirements)
     - 40,325
   * - registers
     - about 9,750
     - 12,059
   * - clock gates
     - 
     - 319
   * - standard-cell area (um2)
     - 
     - 6,491
   * - SLVT cells
     - 
     - 208

The top is 83% over the plan's cell count. The largest groups of named registers are the occupancy map
(3,345 cells), the pending-key CAM (3,113), the band stations (2,748) and the drop-release queue (1,147).
The specification's limit for the top is 44,000 cells, which this count meets. The latest path by the
tool's estimate runs from the registered reply key into the CAM's reply match (``u_learn.reply_ipv6`` to
``u_learn.u_cam.match_reply_hit``).

What was not checked here: the register record against the RTL (sign-off's RTL check) and power.
