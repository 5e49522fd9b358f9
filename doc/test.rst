Test and infrastructure units
=============================

The test logic has two halves. The TAP (``sshub_tap``) runs on TCK and
holds the instruction register, one shared data shift stage, the
boundary-scan update stage and the memory test request. Three March C+
engines (``sshub_mbist``) run on PCLK and drive the BIST ports of the seven
SRAM wrappers. Around them sit the small wrappers that every unit uses for
memories, clock gates, clock muxes, synchronizers and resets, and the
reset controller of the PCLK domain. The pins, instruction codes and
register layouts are given in :doc:`interface`; this page gives how the
units are built and the choices that the interface leaves open.

Test access port
----------------

The controller follows IEEE 1149.1 with the 16 standard states and
their usual encoding (Test-Logic-Reset ``F``, Run-Test/Idle ``C``). The
controller, the instruction shift stage, the data shift stage and TDO
change on the rising edge of TCK. The update stages (the instruction, the
``extest`` flag, the boundary-scan outputs and the MBIST_CTRL register)
change on the falling edge in Update-IR or Update-DR, as the standard asks.
TDO is launched on the rising edge, so the value that the tester samples at
a rising edge was launched one full period before. ``tdo_en`` is a flip-flop
that is high from the edge that enters Shift-IR or Shift-DR to the edge that
leaves it.

``jtag_trst_n`` resets every TAP flip-flop at once. In Test-Logic-Reset the
falling edge loads IDCODE into the instruction register and clears
``extest``, the boundary-scan update stage, the group enables and the start
bit. ``rst_n`` does not reach the TAP, so a die reset during EXTEST leaves
the pins driven.

Every data register is captured before it is shifted, so all of them share
one 36-bit shift stage. TDI enters at the bit given by the current
instruction, and only the update stages are separate flip-flops.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Length
     - Capture
     - Update-DR
   * - EXTEST, SAMPLE/PRELOAD
     - 17
     - ``bs_core_out`` in bits 16:10, ``bs_pad_in`` in bits 9:0
     - bits 16:10 to the output update stage
   * - IDCODE
     - 32
     - ``15B50001``
     - none
   * - MBIST_CTRL
     - 5
     - acknowledge (synchronized), start, group enables
     - start and group enables
   * - MBIST_STATUS
     - 36
     - status, with each done bit synchronized
     - none
   * - BYPASS and unused codes
     - 1
     - 0
     - none

An Update-DR of MBIST_CTRL always writes start and the group enables. To
read the register without starting a test, you shift in start low and the
group enables that you want to keep.

Boundary scan
~~~~~~~~~~~~~

Bits 0 to 9 are the input cells and bits 10 to 16 the output cells, in the
order given in :doc:`interface`. Input cells have a capture stage only,
because the core is never driven from the register. Output cells capture
the core's value, and their update stage drives ``bs_pad_out``, which the
core selects onto the pads while ``extest`` is high. Pads and core outputs
are sampled without synchronizers, as boundary scan expects. A value
captured while a core output changes may be either value.

Memory test
-----------

Each group has its own engine, placed next to its macros. All enabled
groups start together, and each tests its macros one after another in the
order below.

.. list-table::
   :header-rows: 1

   * - Group
     - Index 0
     - Index 1
     - Index 2
     - Rows tested
     - Done after busy rises (cycles)
   * - G0
     - ``u_upbuf1``
     - ``u_upbuf2``
     -
     - 512
     - 7,179
   * - G1
     - ``u_upbuf3``
     - ``u_upbuf4``
     - ``u_mailbox``
     - 576
     - 8,075
   * - G2
     - ``u_hdrstore``
     - ``u_dnbuf``
     -
     - 320
     - 4,491

The March C+ sequence uses all-zero and all-one 64-bit words, one operation
per cycle, with 14 operations per row:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1, r1
   * - 2
     - up
     - r1, w0, r0
   * - 3
     - down
     - r0, w1, r1
   * - 4
     - down
     - r1, w0, r0
   * - 5
     - up
     - r0

The 64-row macros use address bits 5:0. A read issued in cycle *n* reaches
the wrapper's read register in cycle *n* + 2; its all-zero and all-one
reductions are registered at the next edge and compared a cycle later, so a
mismatch is recorded at the end of cycle *n* + 3. The extra stage keeps the
compare off the path from the macro's read register. A group keeps its first failure and runs to
the end of its sequence, so its run time never depends on the result.

Start and handshake
~~~~~~~~~~~~~~~~~~~

``start`` and ``group_en`` are synchronized into PCLK with two flip-flops
each. A start is accepted when the synchronized start is high, no earlier
start is being held, and the engines are idle. Acceptance is the cycle at
which ``busy`` rises. The sequence then runs as follows:

#. ``busy`` holds the PCLK domain in the functional reset from the next
   edge, which takes every functional memory enable low.
#. Four cycles after ``busy`` rises, the synchronized group enables are
   sampled and each enabled group raises ``A_BIST_EN`` at the next edge,
   five cycles after ``busy``.
#. The first operation reaches the macro two cycles later. ``A_BIST_EN``
   stays high for 14 x rows + 3 cycles.
#. ``A_BIST_EN`` falls two cycles after the last operation, and done rises
   three cycles after that. The failure fields were last written at least
   one cycle before done rises.
#. ``busy`` falls 16 cycles after the last enabled group sets done, and the
   functional reset is released one cycle later.

Both memory enables of a macro are therefore low at the last clock edge
that sees the old ``A_BIST_EN`` and at the first edge that sees the new one.
This also holds when ``rst_n`` cuts a test, since the reset takes the memory
enables low at once and ``A_BIST_EN`` low at the first PCLK edge that sees
it, whether PCLK runs on during the reset or stops and starts again.
Release 1.2's engines clear ``A_BIST_EN`` together with the enables.
All three groups together keep ``busy`` high for 8,091 cycles (64.7 us).

``ack`` is a flip-flop that is high while the synchronized start is high and
a test has been taken. The TAP synchronizes it into TCK and clears start
while it is high, so TCK must keep running (in Run-Test/Idle, for example)
for about three periods after the request for the clear to happen. ``ack``
falls once the cleared start reaches PCLK.

Status
~~~~~~

Each group has 12 status bits from bit 12 x *g*:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 1
     - fail
   * - 3:2
     - index of the first failing macro in the group
   * - 11:4
     - row of the first failure

Every accepted start clears the status of all three groups, so a group that
was not enabled reads zero. Because the failure fields are settled before
done rises, the TAP synchronizes only the done bits and captures the other
fields as they are. Read MBIST_STATUS only after done is set.

Reset
~~~~~

The engines are reset by ``hard_rst_n``. After a reset no test runs until
the synchronized start has been seen low, so a start bit left high across a
die reset is acknowledged and dropped rather than run. A start that arrives
while a test is still running, or during its 16-cycle tail, is held and
accepted when ``busy`` falls.

SRAM wrapper
------------

``sshub_sram`` holds one kit macro, ``RM_IHPSG13_1P_64x64_c2_bm_bist`` when
WORDS is 64 and ``RM_IHPSG13_1P_256x64_c2_bm_bist`` otherwise. ``A_DLY``,
``A_BM`` and ``A_BIST_BM`` are tied high, and ``A_CLK`` and ``A_BIST_CLK``
both take ``clk``. The macro sits in a generate block named ``g_macro`` in
both cases, so its instance is ``<wrapper>.g_macro.u_macro``.

``dout`` is loaded from ``A_DOUT`` at every edge with nothing in between
except the test bypass. Because the macro holds its output when it is not
read, ``dout`` shows a read issued in cycle *n* from cycle *n* + 2 until the
next read. In test mode ``dout`` loads ``din`` instead, so scan capture never
sees the macro's unknown output. ``dout`` has no reset, because it only
ever carries data that a read has loaded; the kit's flip-flop is used with
its reset tied inactive.

Clock muxes, clock gates and synchronizers
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``sshub_clkgate``
     - one ``sg13g2_slgcp_1`` (``GATE`` = ``en``, ``SCE`` = ``test_en``)
   * - ``sshub_clkmux``
     - one ``sg13g2_mux2_2`` (``A0`` = ``clk0``, ``A1`` = ``clk1``,
       ``S`` = ``sel``)
   * - ``sshub_sync``
     - two flip-flops per bit, reset low
   * - ``sshub_rstsync``
     - two flip-flops, asserted at once and released at the second edge;
       in test mode the output is ``rst_n_in``

The clock muxes are selected by ``test_mode``, which must only change while
the clocks are stopped or the die is in reset, because the mux cell does
not prevent glitches. ``sshub_sync`` resets low. Where the reset value must
read as "not ready", synchronize the inverted signal, as the reset
controller does with PhyStatus.

Reset controller
----------------

``sshub_rstctl`` makes the PCLK domain's resets. The pad reset passes
through ``sshub_rstsync``, and everything below is reset by its output, so
every reset output asserts as soon as the pad reset falls and is released
on a PCLK edge.

.. list-table::
   :header-rows: 1

   * - Output
     - Low while
     - Released
   * - ``hard_rst_n``
     - pad reset, or PhyStatus not yet seen low after it
     - the edge after the synchronized PhyStatus is low; at the earliest
       the fifth edge after the pad reset rises
   * - ``func_rst_n``
     - hard reset, ``soft_reset`` or ``mbist_busy``
     - one edge after ``hard_rst_n``, or one edge after the request falls
   * - ``pkt_rst_n``
     - functional reset, and for one cycle after each cycle of ``up_reset``
     - with ``func_rst_n``
   * - ``core_in_reset``
     - (high) exactly while ``func_rst_n`` is low
     - with ``func_rst_n``

PhyStatus is synchronized inverted, so the synchronizer's reset value reads
as "PLL not locked". Once ``hard_rst_n`` is released, later PhyStatus
pulses from power state changes have no effect. ``core_in_reset`` is its
own flip-flop, loaded from the same logic as ``func_rst_n``, so the SPI
logic that samples it never sees a different value. In test mode
``hard_rst_n``, ``func_rst_n`` and ``pkt_rst_n`` equal the pad reset, and
``core_in_reset`` stays a plain flip-flop.

Simulation models
-----------------

The project's simulations use the models in ``tb/models``.
``kit_cells.sv`` models ``sg13g2_slgcp_1`` and ``sg13g2_mux2_2`` from their
Liberty functions, because Verilator cannot read the kit's UDP-based
models. The two SRAM models have the kit macros' ports and behaviour:
the BIST port is selected by ``A_BIST_EN``, writes honour the bit mask,
write-through returns the written word, and ``A_DOUT`` holds its value when
no read is done. Both run in Verilator and Icarus.

Each SRAM model checks the datasheet's idle rule and stops the simulation
with an error when ``A_MEN`` or ``A_BIST_MEN`` is high at either edge
around an ``A_BIST_EN`` change. A scan simulation that toggles the BIST
enables at random must turn assertions off.

To inject a stuck-at fault, set the variables of package ``sram_fault``:
``inst`` to a suffix of the macro's instance path, and ``row``,
``bit_index`` and ``stuck_value``. Reads of that bit of that row then return
the stuck value; write-through is not affected. The suffix may leave out the
wrapper's generate scope, so ``u_upbuf3.u_macro`` and
``u_upbuf3.g_macro.u_macro`` both name the same macro. Icarus does not
accept ``sram_fault::inst`` as the target of an assignment, so in an Icarus
testbench you import the package and assign ``inst`` directly.

Verification
------------

The unit testbenches are in ``tests/unit/infra``. Run them with
``tests/unit/infra/run.py``, which builds each one with Verilator into
``build/unit_infra`` and ends with the total. ``run.py --mutants`` builds
each bench against a copy of the RTL with one statement changed and reports
whether the bench fails, which it must.

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it drives and checks
     - Checks passed
   * - ``tb_sram``
     - both wrapper sizes: every row written and every seventh read back
       with the 2-cycle latency, BIST port, test bypass, fault injection,
       and with ``+break_idle`` the model's idle-rule check (which must stop
       the run)
     - 158 of 158
   * - ``tb_rstctl``
     - PhyStatus holding the hard reset, release order, soft reset, busy,
       the ``up_reset`` pulse, asynchronous assertion, test mode
     - 38 of 38
   * - ``tb_tap``
     - IDCODE, IR capture, BYPASS on every unused code, SAMPLE/PRELOAD,
       EXTEST, MBIST_CTRL handshake, MBIST_STATUS, five TMS-high clocks from
       each of the 16 states, ``jtag_trst_n`` during EXTEST, ``tdo_en``
     - 104 of 104
   * - ``tb_mbist``
     - TAP, engines, reset controller and the seven wrappers with the
       models and random functional traffic: a clean run of all groups with
       exact operation counts and timing, four stuck-at faults in different
       groups, macros and rows, a die reset with start high, and the idle
       rule at every ``A_BIST_EN`` change
     - 70 of 70

All 17 mutants in ``run.py`` make their bench fail. ``tb_mbist`` also
passes in Icarus. The benches do not cover the wrappers inside the real
core, where the functional units drive the memory enables; the SRAM model's
idle check covers that in the top-level runs.

The synthesis check (Yosys with the kit's slow Liberty at 1.08 V and 125 C,
then OpenSTA with ideal clocks and no wires) gives the figures below. They
are estimates that placement, scan and the clock tree will change.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Flip-flops
     - Worst register path (ns)
   * - ``sshub_tap``
     - 343
     - 82
     - 2.8, from a falling-edge update stage
   * - ``sshub_mbist``
     - 1,147
     - 242
     - 2.7 (2.0 from a wrapper's ``dout``)
   * - ``sshub_sram``, either size
     - 128 and the macro
     - 64
     - 5.3, macro clock to ``dout``
   * - ``sshub_rstctl``
     - 23
     - 8
     - 0.7
   * - ``sshub_rstsync``, ``sshub_sync``, ``sshub_clkgate``,
       ``sshub_clkmux``
     - 3, 2 per bit, 1, 1
     - 2, 2 per bit, 0, 0
     -

The seven wrappers take 896 cells, because each needs 64 read register
flip-flops and 64 bypass muxes. The TAP's controller is re-encoded one-hot
by synthesis.
