Top run T34: repair order, shift-mode clock branch and the RTL freeze
=====================================================================

Run T34 takes the frozen RTL (commit 299c4a6) from synthesis through the
flow of commits 35b5fce to 3ebbc52. Each change answers a cause read in
run T33's sign-off reports (record top_18).

What T33's reports showed
-------------------------

Sessions of their own read T33's routed database (``6_final.odb`` and its
SPEF, fabric-mode sign-off SDC, SS) and its tree step's saved database
(``4_1_pre_repair.odb``, flow SDC, FF, placement parasitics).

- Setup, 4,102 failing endpoints at SS, grouped by start and end:
  ``ring_rdata_ready`` into the read-data queue (556 entry bits and their
  four clock gates, -540.3 ps), the line-buffer SRAMs into the partitions'
  ``fab_tx_data`` through the crossbar (636 endpoints, -417.0 ps; the SRAM
  read data crosses from the SRAM row to the partition row, an AO22 input
  385 ps after the SRAM's output and an OR4x1 driving 56.7 fF at 481 ps of
  slew), ``rd_out_bank_q`` into the partitions (359, -309.0 ps),
  ``ring_cmd_tag`` into ``u_crl/local_seq`` (-497.3 ps), ``ring_snp_ready``
  into the snoop output queue (-283.4 ps) and ``ring_wdata_valid`` into the
  write-data queue (232, -212.5 ps).
- The tree step's setup repair had reached -327.1 ps (TNS -236,513 ps);
  its hold repair then took it to -513.3 ps (TNS -402,601 ps). The hold
  repair may cost setup, and it put HB4 cells (122 ps each at SS) on input
  ports ahead of their input buffers, so that every load of
  ``ring_cmd_tag[0]`` carried the delay that its capture registers needed.
- Before that repair, hold at FF failed on 2,957 endpoints, at most
  -86 ps: SRAM read data into SRAM inputs (972, the fakeram's hold time),
  ``mc_in_data`` into the pass-through's first stage (512), partitions into
  the line buffer and scheduler (641) and ``ring_wdata_data`` (256). The
  top registers' arrivals at FF spread from 417 ps to 474 ps (1st to 99th
  percentile), so skew inside the top is not their cause.
- Shift mode: the fclk branch from scan_clk reached the top registers at
  about 1,080 ps at SS and the apb_clk branch at about 320 ps. The APB
  crossing into ``u_apb/u_req_sync`` missed hold by 639.8 ps and the APB
  outputs by up to 499.9 ps. A data-path repair would break the
  crossings' 1 ns bound in the functional modes.
- Static drop grew from the SRAM row northward (VDD mean 0.6896 V above
  y = 240 um against 0.6960 V in the south); the last VDD bump row stood
  at y = 275 um, 51 um below the north band.
- The picture of record top_18 shows the PCT on the west and the RT on the
  east of the SRAM row: the placed database puts ``u_pct``'s SRAMs at
  x = 112.4 um and ``u_rt``'s at x = 418.8 um.

Changes
-------

- RTL (299c4a6): the ring-stop's read-data queue is circular with a new
  ``top_queue`` parameter ``ROOM_KEPT``, so ``ring_rdata_ready`` reaches its
  read pointer and count but no entry's write enable. ``make bench`` (11
  runs), ``signoff run --only lock,design,bench,coverage,goals,mutants``
  (bench 24 of 24, coverage 3 of 3, mutants 2 of 2, goals open on the two
  pending rows) and ``make xcheck`` pass on it.
- Tree-step repair (``top_tree_repair.tcl``): four setup passes, hold repair
  within setup slack, then hold at any cost, ``repair_design`` after the
  hold buffers, and two last setup passes that remove no buffer.
- ``scan_mode`` is repaired with its case analysis lifted.
- The apb mux's scan input gets delay buffers until, in shift, the APB
  registers see scan_clk within 60 ps of the fclk-branch registers.
- ``make top-hold-pass`` repairs hold again after the tree step's last setup
  passes, and ``make top-shift-hold`` repairs shift-mode hold in a session
  with the shift SDC alone, the partitions' input pins left out.
- The bump map places a row wherever its 16 um pad fits (VDD 77 bumps,
  66 before; VSS 60).

Flow
----

=====================  ============  =========================================
Stage                  Time          Result
=====================  ============  =========================================
Synthesis              3 min 42 s    66,390 cells (Yosys statistics)
Global placement       5 min 35 s    overflow 0.0994 after 427 iterations
Tree                   36 min        see below
Last hold repair       2 min         32 endpoints, 20 buffers, hold +10.0 ps
Shift-mode hold        1.5 min       111 endpoints, 127 buffers
=====================  ============  =========================================

The tree step, with the flow SDC and the tree's clock-wire estimate::

    before repair                           setup -690.5 ps  TNS -418,164 ps  hold -142.7 ps
    after 4 setup passes (281 s)            setup -333.2 ps  TNS -212,216 ps
    after hold within setup slack           setup -333.2 ps  TNS -209,882 ps  hold   -1.3 ps  (4,356 buffers)
    after hold at any cost                  setup -333.2 ps  TNS -220,798 ps  hold  +10.0 ps  (5 buffers)
    after repair_design and 2 setup passes  setup -315.8 ps  TNS -194,343 ps  hold  -49.8 ps

against T33's -513.3 ps, TNS -402,601 ps and hold +9.2 ps at the same
point. The worst endpoint before repair was the new read mux into
``ring_rdata_data[1]`` (-690.5 ps), which the first passes buffered; after
repair it is ``u_crl/local_seq[1]`` from ``ring_cmd_tag``. The top
registers see fclk at 782.7 to 935.7 ps (mean 856.4 ps) and the partition
pins at 344.6 to 346.8 ps. The shift balance put 25 BUFx2 cells on the
apb mux's scan input (fclk branch 1,087.7 ps, apb_clk branch from
427.8 ps to within 60 ps of it).

In shift mode, T34's tree read hold -214.8 ps before the shift step
(T33's tree: -639.8 ps). Without the partitions' input pins the misses
summed to -566.2 ps on 111 endpoints, which 127 buffers repaired. The
partitions' pins keep theirs (hold TNS -37,189 ps over about 2,100 pins,
the PHY receive inputs at up to -47.5 ps and top-to-partition paths at up
to -60.5 ps on T33's tree): their cause is the partitions' internal
scan_clk insertion, and hold delay there would cost fabric-mode setup.

The last hold repair then read hold +10.0 ps on the 32 endpoints that the
last setup passes had left (20 buffers, setup -332.0 ps in its session).

Route
-----

Global routing ran without overflow in 905 s: 2,145,559 um of wire, with
26.5% of M2, 20.4% of M3, 24.6% of M4, 11.8% of M5, 31.2% of M6 and 2.1% of
M7 in use. Detailed routing on 14 threads went from 31,646 violations after
the first pass to 7,830 and 6,421 after the next two, and held at one
violation from about the twentieth pass to the thirtieth, the last.

What was not run
----------------

The machine that held T34's build folder was replaced while the final
steps ran, before the GDS, the sign-off and the project's own checks, so
T34 has no sign-off figures and its last violation was not read. Record
top_20 takes the same commits from an empty build folder as run T35.
