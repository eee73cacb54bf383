Synthesis runs
==============

Every run read the RTL files of ``design.json`` with ``constraints/func.sdc``
(930 ps, 28 ps setup uncertainty, 5% derate) at the slow corner (SS, 0.63 V,
100 C), with LVT, RVT and SLVT cells, the SRAM macros as cells of their
typical-only views, four threads, registers kept under their RTL names and
polarity, and only flops that have a scan twin. The slack below is the
synthesis estimate of the layout (wires, clock tree, port buffers), not a
timing run. Cell counts include buffers and tie cells, and area includes the
nine macros (7,724.6 um2).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - lanes
     - cells
     - registers
     - area (um2)
     - slack estimate (ps)
   * - stand-ins
     - estimator, combiner and IDFT as register stand-ins
     - 2
     - 85,764
     - 17,513
     - 19,698.6
     - +2
   * - full RTL, first
     - every unit
     - 2
     - 138,859
     - 32,186
     - 28,351.8
     - -42
   * - full RTL
     - every unit
     - 2
     - 140,541
     - 32,186
     - 28,456.6
     - +5
   * - one lane
     - every unit, ``COMBINER_LANES = 1``
     - 1
     - 130,763
     - 31,379
     - 27,156.1
     - +1

The one-lane row comes from ``make synth-lanes COMBINER_LANES=1``, which
synthesizes a copy of the package with the parameter changed. The committed
value stays 2.

Stand-ins and the register limit
--------------------------------

We brought the script up before the estimator, combiner and IDFT existed,
with stand-ins of our own that register a mix of their inputs (never
committed). The first run stopped at the limit on arrays built from
registers (4,096 bits), at the HARQ output FIFO of the soft combiner, which
holds 4,512 bits. That FIFO and the IDFT's symbol store are flops by design,
so the limit is now 32,768 bits. A larger array than that stops synthesis
again.

Clock-tree depth on port paths
------------------------------

The first run of the full RTL missed the clock by 42 ps by its own estimate.
The latest path ran from the reset controller's ``core_block`` register to
the ``re_ready`` output, arriving at 172.6 ps where it was needed at
130.7 ps.

The estimate put a 178 ps clock tree in front of every register and charged
it to the port paths, because before the tree the constraints give the port
delays against the clock's source. The port budgets in fact count from the
mean clock arrival at the registers (``at_mean_arrival``), which the layout
picks up once the tree is built. We gave the estimate no tree depth. The
same RTL then met the clock with 5 ps to spare, for 1,682 more cells (1.2%).
The latest path is now the UCI decoder's add-compare-select, from one path
metric register to another.

The log lines behind both runs are kept with the synthesis scripts in
``tools/excerpts/synthesis.txt``.

Cells by unit
-------------

From ``build/aulrx/reports/synth_units.txt`` of the full-RTL run at two lanes.
The clock gates, the reset controller and the top-level buffers and inverters
are summed under "other".

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``u_comb`` (soft combiner)
     - 36,458
     - 5,239.4
   * - ``u_uci`` (UCI decoder)
     - 26,929
     - 3,752.8
   * - ``u_idft``
     - 24,636
     - 5,395.0
   * - ``u_chan_est`` (with the two weight macros)
     - 21,327
     - 5,715.3
   * - ``u_mrc``
     - 10,789
     - 1,464.9
   * - ``u_dmrs_gen``
     - 6,390
     - 795.8
   * - ``u_cfg``
     - 4,285
     - 721.7
   * - ``u_demap``
     - 3,294
     - 483.2
   * - ``u_ingress``
     - 2,315
     - 392.7
   * - ``u_stage`` (with the six staging macros)
     - 1,640
     - 4,322.2
   * - ``u_axi_if``
     - 373
     - 60.9
   * - other
     - 2,105
     - 112.7
   * - total
     - 140,541
     - 28,456.6

The threshold mix is 17.3% LVT, 68.9% RVT and 13.8% SLVT, under the 28%
limit on SLVT. Of the 32,186 registers, 31,161 are ``DFFHQNx1`` of RVT.

Against the plan
----------------

The plan counted on about 50,000 placed cells, 15,000 scan flops and 8,600 um2
of cells. The full RTL has 2.8 times the cells, 2.1 times the flops and 20,732
um2 of standard cells before the scan swap, so the outline near 202 x 144 um
cannot hold it at 56%. One lane saves 9,778 cells (7%) and does not come near
50,000 either, while it halves the combiner's rate, which the sustained
workload's limit of 7,056 cycles per subframe does not allow. By the plan's
rule the planned size is corrected rather than the design cut. The lane count
stays 2.

What was not checked
--------------------

- The slack is the synthesis estimate. The netlist was not timed with
  extracted parasitics or a clock tree here.
- The cell count of a placed design differs from these (repair buffers, scan
  swap, hold buffers).
- The SRAM macros have a typical view only, so every figure that rests on them
  is an estimate.
