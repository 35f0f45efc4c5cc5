Interface of sre
================

The block ``sre`` has two clock domains. Everything on the demodulator and
MAC interfaces is sampled and driven on the rising edge of ``clk_core``. The
AHB-Lite slave and the interrupt are on ``clk_fabric``. The two clocks are
asynchronous to each other. Every number in this document is binary unless it
is written in decimal digits alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 
     - core clock, 1228.8 MHz (813.8 ps)
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``clk_fabric``
     - in
     - 
     - fabric clock, 250 MHz
   * - ``rst_fabric_n``
     - in
     - async
     - fabric reset, active low
   * - ``dmd_ctrl_valid``
     - in
     - core
     - a control record is offered
   * - ``dmd_ctrl_ready``
     - out
     - core
     - the record is taken in a cycle with valid and ready both high
   * - ``dmd_ctrl_data[63:0]``
     - in
     - core
     - decoded control record (see Control records)
   * - ``dmd_est_valid``
     - in
     - core
     - one estimate beat, with no back-pressure
   * - ``dmd_est_kind``
     - in
     - core
     - 0: RSSI samples, 1: DMRS channel estimates (RSRP)
   * - ``dmd_est_subch[4:0]``
     - in
     - core
     - subchannel of the beat, 0 to 31
   * - ``dmd_est_i[95:0]``
     - in
     - core
     - eight signed 12-bit in-phase values, lane k in bits 12k+11 to 12k
   * - ``dmd_est_q[95:0]``
     - in
     - core
     - eight signed 12-bit quadrature values, same lane order
   * - ``dmd_slot_valid``
     - in
     - core
     - slot strobe, one cycle, at the start of a slot
   * - ``dmd_slot_num[15:0]``
     - in
     - core
     - number of the slot that starts with the strobe
   * - ``mac_req_valid``
     - in
     - core
     - a selection request is offered
   * - ``mac_req_ready``
     - out
     - core
     - the request is accepted in a cycle with valid and ready both high
   * - ``mac_req_start[15:0]``
     - in
     - core
     - slot number of the first slot of the selection window
   * - ``mac_req_length[8:0]``
     - in
     - core
     - window length W in slots, 1 to 256
   * - ``mac_req_subch[4:0]``
     - in
     - core
     - subchannels L of the transmission, 1 to 27
   * - ``mac_req_priority[2:0]``
     - in
     - core
     - priority of the transmission, 0 is the highest
   * - ``mac_req_period[9:0]``
     - in
     - core
     - reservation period of the transmission in slots, used for the RSSI average; 0 for none
   * - ``mac_res_valid``
     - out
     - core
     - a result beat is offered
   * - ``mac_res_ready``
     - in
     - core
     - the beat is taken in a cycle with valid and ready both high
   * - ``mac_res_slot[7:0]``
     - out
     - core
     - candidate slot as an offset from the window start
   * - ``mac_res_subch[4:0]``
     - out
     - core
     - first subchannel of the candidate
   * - ``mac_res_level[4:0]``
     - out
     - core
     - exclusion level of the candidate
   * - ``mac_res_priority[2:0]``
     - out
     - core
     - priority stored with that level in the margin map
   * - ``mac_res_rssi[12:0]``
     - out
     - core
     - RSSI metric of the candidate
   * - ``mac_res_last``
     - out
     - core
     - last beat of the pass
   * - ``mac_res_empty``
     - out
     - core
     - the pass has no surviving candidate; the beat carries no candidate
   * - ``mac_res_threshold[4:0]``
     - out
     - core
     - final threshold level k of the pass, on every beat
   * - ``mac_res_short``
     - out
     - core
     - k is the top level and fewer than 20% of the candidates survive, on every beat
   * - ``ahb_hsel``
     - in
     - fabric
     - AHB-Lite slave select
   * - ``ahb_haddr[11:0]``
     - in
     - fabric
     - byte address within the block's 4 KB region
   * - ``ahb_htrans[1:0]``
     - in
     - fabric
     - transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - fabric
     - write transfer
   * - ``ahb_hsize[2:0]``
     - in
     - fabric
     - transfer size; only 32-bit transfers are supported
   * - ``ahb_hwdata[31:0]``
     - in
     - fabric
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - fabric
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata[31:0]``
     - out
     - fabric
     - read data
   * - ``ahb_hreadyout``
     - out
     - fabric
     - the slave ends its data phase
   * - ``ahb_hresp``
     - out
     - fabric
     - always OKAY (0)
   * - ``irq``
     - out
     - fabric
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 
     - test mode, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - 
     - scan chain inputs (chains 0 to 14 on ``clk_core``, 15 on ``clk_fabric``)
   * - ``scan_out[15:0]``
     - out
     - 
     - scan chain outputs; tied low in the RTL, connected by scan insertion

Values in dB
------------

Powers are converted to a dB code of 1 dB steps relative to one LSB squared.
For an unsigned 32-bit value x the code is

* 0 if x is 0;
* otherwise, with e the position of the leading one (0 to 31) and f the five
  bits below it (``f = ((x << 5) >> e) & 31``), the code is
  ``((32*e + LOG2_FRAC[f]) * 771) >> 13``.

``LOG2_FRAC[f]`` is ``round(32*log2(1 + f/32))``, which gives

.. code-block:: text

   0 1 3 4 5 7 8 9 10 11 13 14 15 16 17 18 19 20 21 22 22 23 24 25 26 27 27 28 29 30 31 31

The code lies between 0 and 96. An average in dB is
``max(0, code(sum) - code(count))``, and 0 when the count is 0.

Estimates and slots
-------------------

The power of a beat is the sum over its eight lanes of I squared plus Q
squared (at most 2^26). For each subchannel (0 to 31) and each kind the block
accumulates, over the slot in progress, the sum of beat powers (32 bits,
saturating at 2^32 - 1) and the number of beats (8 bits, saturating at 255).
A beat in the same cycle as a slot strobe belongs to the new slot.

A slot strobe finishes the slot in progress and opens slot ``dmd_slot_num``.
After a core reset no slot is in progress until the first strobe, which
finishes none. The finished slot has the number f that opened it. Its RSRP
sums and counts become the RSRP snapshot that control records use until the
next strobe. Its RSSI averages (one dB code for each of the 32 subchannels)
enter the RSSI history at address f mod 512, provided that

* the slot was received from its start, that is, opened by a strobe after the
  last core reset and its memory sweep, and
* the new slot number is f + 1 (mod 65536).

When the new number is not f + 1, the whole history is cleared and the
finished slot is dropped. A slot that was not received from its start is
dropped, and its RSRP snapshot is zero. Estimates are discarded from a core
reset until the first strobe after the sweep.

Slot strobes must be at least 64 clk_core cycles apart. A slot of the modem
lasts 1,228,800 cycles.

The history holds, for each of the last 512 finished slots, a written flag and
32 RSSI codes. Writes into the history never take effect between the
acceptance of a request and the end of its evaluation phase. A slot finished
in that time waits in a holding register and is written when the evaluation
phase ends. When more than one slot finishes in that time, the history is
cleared when the evaluation phase ends. A pass therefore sees the
history as it stood when its request was accepted. ``mac_req_ready`` stays low
while a finished slot is being converted or waits to be written, so a request
is never accepted between a strobe and the history write that it causes.

Control records
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - slot number r of the received transmission
   * - 20:16
     - first subchannel
   * - 25:21
     - number of subchannels, 1 to 27 (0: the record is taken and discarded, and is not counted in n)
   * - 35:26
     - reservation period P in slots, 0 for a transmission without reservation
   * - 38:36
     - priority of the transmission, 0 is the highest
   * - 63:39
     - ignored

A record's RSRP is the average in dB of the RSRP snapshot over the record's
subchannels: the sums and the counts of the subchannels from the first to
first + number - 1 (those above 31 are not counted) are added (32-bit
saturating sum), and ``max(0, code(sum) - code(count))`` is taken, or 0 when
the count is 0.

Accepted records are written into the reservation table in arrival order,
record n (counted from 0 after each core reset, modulo 2,048) at entry n,
replacing the record that entry held. The RSRP of all the record's
subchannels is read from the snapshot at once, and a record taken in the cycle
of a slot strobe uses the new snapshot. ``dmd_ctrl_ready`` is low during a core
reset and the memory sweep, while the previous record is being measured (at
most 16 cycles), and during the projection phase of a pass. A record taken up
to the cycle in which a request is accepted is written before that pass
projects and takes part in it. A record taken later takes part in later passes
only.

Selection pass
--------------

A request is accepted only when the block is idle: no pass in progress or
returning results, no configuration copy pending, the core configuration
valid, no slot conversion or history write pending, and the memory sweep done.
The request fields are captured at acceptance. The pass runs on the
configuration that the core held at acceptance, together with the pool size N
and the top level T (see Registers).

The window length W of a request is 1 to 256 and the pool size N is at most
27. A request with W of 0 or above 256, and a pass on a pool size above 27,
are outside the interface. Their result is not specified, and the rules of
this section, the number of candidates C included, do not apply to them.

Projection. Each table entry that is valid, has P not 0, and has a distance
``d = (mac_req_start - r) mod 65536`` between 1 and 2,047 is projected. Its
occurrences are the slots ``r + jP`` that fall in the window, at offsets
``o = o0 + iP`` below W, where ``o0 = (P - (d mod P)) mod P``. Its level is
computed from its RSRP and the threshold ``thr = THR[p][q]``, where p is the
request's priority and q the record's:

* level 0 when RSRP is at or below thr;
* otherwise ``min(31, ceil((RSRP - thr) / 3))``.

A reservation of level 0 changes nothing. Otherwise, at each occurrence, each
of the record's subchannels below N gets the entry (level, q) merged into the
margin map: the stored level is raised to the new one when the new one is
higher. On an equal level the stored entry stays, so the stored priority is the
priority of whichever reservation of that level reached the map first, and the
order in which updates reach one map entry is free. A test must accept any of
the tied priorities. The map is all zero at the start of every pass.

Candidates. A candidate is a slot offset o (0 to W - 1) and a first subchannel
s with ``s + L <= N``. With W from 1 to 256 and N at most 27 there are
``C = W * (N - L + 1)`` candidates, or none when L is 0 or larger than N. The
candidate's level is the highest map level among subchannels s to s + L - 1 at
offset o, and its priority is the priority stored with that level; when
several subchannels hold the highest level, the lowest of them gives the
priority.

RSSI metric. For a candidate at slot ``c = mac_req_start + o`` the samples are
taken from the history, with "now" the number of the slot open at acceptance
and P the request's period. With ``u = (c - now) mod 65536`` and
``a = P - (u mod P)``, the four sample ages are a, a + P, a + 2P and a + 3P. A
sample is used when its age is at most 512 and the slot ``now - age`` holds a
written flag in the history. For each subchannel the average is the sum of the
used samples' codes divided by their number, rounded down, or 255 when no
sample is used or P is 0. The candidate's RSSI metric is the sum of the
averages of subchannels s to s + L - 1.

Threshold. k is the smallest level for which at least 20% of the candidates
(five times the number at level k or below is at least C) have a level of k or
less. When no level up to T qualifies, k is T and the pass is short. With no
candidate, k is 0.

Result. The candidates whose level is at most k are sorted by level, then RSSI
metric, then slot offset, then first subchannel, all ascending, and the first
64 of them are sent, one beat each, the last with ``mac_res_last``. When no
candidate has a level of k or less, one beat is sent with ``mac_res_last`` and
``mac_res_empty`` high and the candidate fields zero. ``mac_res_threshold``
and ``mac_res_short`` hold on every beat. The outputs of a beat hold until it
is taken.

With the 4 lanes of this revision a pass of the measured workload (2,048
reservations, about 3,000 map updates, W = 256, N = 27, L = 1) ends within
3,072 cycles from acceptance to the last beat taken, with ``mac_res_ready``
high.

Registers
---------

The registers are 32-bit words on the fabric clock. Only word transfers are
supported, and other sizes behave as word transfers to the word that holds the
address. There are no error responses.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5352_4501
   * - 0x004
     - ``CONFIG``
     - RW
     - [4:0] top level T, reset 31; [12:8] pool size N, 0 to 27, reset 27
   * - 0x008
     - ``STATUS``
     - RO
     - [4:0] k of the last pass, reset 0; [8] last pass short, reset 0; [16] configuration copy pending; [24] core configuration valid
   * - 0x00C
     - ``COUNTS``
     - RO
     - [13:0] candidates C of the last pass, reset 0; [29:16] candidates at level k or below, reset 0
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] pass done
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [0] pass done enable
   * - 0x040 to 0x07C
     - ``THR``
     - RW
     - threshold dB codes, reset 0x50 (80 dB); ``THR[p][q]`` is byte q mod 4 of the word at 0x040 + 8p + 4(q div 4)

Addresses and bits that a table does not list read as zero and ignore writes.

``CONFIG`` stores and reads back any value of N that is written. A pool size
above 27 is outside the interface, and the result of a pass on it is not
specified.

``irq`` is high while any bit of ``IRQ_STATUS`` and its enable are both high.
The status registers take the summary of each pass when its last beat has been
sent, and ``IRQ_STATUS[0]`` is set at the same time. A write of 1 to a bit of
``IRQ_STATUS`` clears it; when it is set and cleared in the same cycle, it is
set.

Configuration copy. ``CONFIG`` and ``THR`` are copied to the core between
passes. A write to either starts a copy. A request accepted less than 46 ns
after the data phase of a ``CONFIG`` or ``THR`` write may still run on the
configuration before that write. While a copy is pending, a further write to
``CONFIG`` or ``THR`` is held in wait states (``ahb_hreadyout`` low) until the
copy has been taken at the end of the pass in progress. The wait lasts up to
about 625 fabric cycles when the MAC takes every beat at once, and longer while
it holds ``mac_res_ready`` low. Reads are held only after a fabric reset (Resets). After a core reset the
core asks for a copy, and no request is accepted until it has one. A fabric
reset alone leaves the core with the configuration that it last copied; the
next write after it starts a new copy.

Meeting points
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - two updates to one map entry in flight
     - both merge; the later sees the earlier's result; the highest level stays
   * - updates of equal level to one map entry
     - the first to arrive stays; arrival order is free
   * - several lanes for one map bank in one cycle
     - one is taken, by round-robin, and the others wait. The bank takes one update in every cycle, so a lane that
       requests it is taken within as many cycles as there are lanes. The outcome is free only in the tied priority
       above.
   * - equal highest levels across a candidate's subchannels
     - the lowest subchannel's priority
   * - equal sort keys
     - none: slot offset and first subchannel make every key distinct
   * - table write against a projection read
     - writes wait for the projection phase to end (``dmd_ctrl_ready`` low)
   * - history write against an evaluation read
     - the write waits for the evaluation phase to end
   * - MAC request during a pass
     - not accepted until the last beat of the pass is taken
   * - MAC request during a configuration copy
     - not accepted until the copy is taken
   * - AHB write to ``CONFIG`` or ``THR`` during a pass
     - starts a copy that is taken when the pass ends; the pass keeps its configuration
   * - AHB write while a copy is pending
     - held in wait states until the copy is taken
   * - slot strobe between the acceptance of a request and the end of its evaluation phase
     - the pass keeps its history; the slot is written when the evaluation phase ends
   * - slot strobe in the cycle a request is accepted
     - the request is taken first: "now" is the slot that the strobe finishes
   * - control record in the cycle a request is accepted
     - the record takes part in the pass

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
their own domain. Their minimum length is 8 cycles of their own clock, with
both clocks running. A longer reset changes nothing.

A core reset ends any pass without a result beat, clears the margin map and the
reservation table (a 256-cycle sweep after release), clears the RSRP
snapshot, marks the whole history unwritten, clears the core configuration
copy and asks the fabric side for a new one. From the assertion
``dmd_ctrl_ready`` is low until the sweep is done, and ``mac_req_ready`` and
``mac_res_valid`` until the sweep and the new copy are done. Estimates are
discarded until the first slot strobe after the sweep. The fabric registers
keep their values and no pass-done event is reported. A core reset asserted
less than 8 core cycles after the last beat of a pass is taken may lose that
pass's summary.

A fabric reset sets every register to its reset value and lowers ``irq``.
While ``rst_fabric_n`` is low, ``ahb_hreadyout`` is high and transfers end
without effect, including one whose address phase was sampled during the
reset and whose data phase ends at the first edge after the release. The
register logic stays in reset until the second ``clk_fabric`` edge after the
release. A transfer whose address phase is sampled at the first or second
edge after the release is held in wait states until then and completes with
its effect, so a master may start a transfer in the first cycle after the
release. The core keeps running with its configuration. A pass that ends during the fabric reset
or in its synchronizer delay reports its summary when the fabric side comes out
of reset, or not at all when its report was already taken; no event is made up.
When more than one pass ends during one fabric reset, the first and the last
report their summaries after it, in that order, and the others report nothing.

Revisions
---------

Each revision below changes the base revision described above, after netlist
freeze. Revision eco3 contains revision eco2. Revisions eco1 and eco2 do not
contain each other, and eco3 does not contain eco1.

Revision eco1: higher priority on an equal level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision eco1 changes how an update is merged into a margin map entry. All
that is not named here is as in the base revision.

At each occurrence of a projected reservation, each of the record's
subchannels below N gets the entry (level, q) merged into the map entry of its
slot offset and subchannel as follows:

* a higher level than the stored one replaces the stored entry, level and
  priority, whatever the two priorities are;
* an equal level leaves the level as it is, and the stored priority becomes
  the higher of the two priorities, that is the lower of the two codes
  (priority 0 is the highest). On equal priorities the entry does not change;
* a lower level leaves the stored entry as it is, whatever the two priorities
  are.

A pass's map entry therefore depends only on the set of updates that reach it
in that pass, never on their order. Its level is the highest level among them
and its priority the lowest code among the updates of that level, or the
entry is zero when no update reaches it. This holds wherever two updates meet
at one entry: one after the other, an update that arrives while the previous
one to the same entry is still being written, and updates from several lanes
that reach one map bank in the same cycle, whichever of them the crossbar
takes first. A test expects exactly this priority in ``mac_res_priority``.

The rule across a candidate's subchannels does not change: when several
subchannels hold the candidate's highest level, the lowest of these
subchannels gives the priority.

.. list-table:: Meeting points of revision eco1
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - two updates to one map entry in flight
     - both merge; the later sees the earlier's result; the highest level
       stays, with the highest priority among the updates of that level
   * - updates of equal level to one map entry
     - the higher priority (the lower code) stays; the order of arrival does
       not matter
   * - several lanes for one map bank in one cycle
     - one is taken, by round-robin; the others wait; the outcome does not
       depend on the order

Revision eco2: short-pass interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision eco2 reports a short pass as an interrupt event of its own. A pass is
short when its final threshold k is the top level T and fewer than 20% of its
candidates have a level of k or less, which is the flag that ``STATUS[8]`` and
``mac_res_short`` show for the pass. All that is not named here is as in the
base revision.

.. list-table:: Registers of revision eco2
   :header-rows: 1
   :widths: 10 12 8 70

   * - address
     - name
     - access
     - fields
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] pass done; [1] short pass
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [0] pass done enable; [1] short pass enable

Both registers reset to 0.

``IRQ_STATUS[1]`` is set when the status registers take the summary of a short
pass. It changes at the same rising edge of ``clk_fabric`` as ``STATUS``,
``COUNTS`` and ``IRQ_STATUS[0]``, so no read finds the summary in ``STATUS``
while bit 1 is still clear, or bit 1 set by the pass while ``STATUS`` still
holds the summary before it. The summary of a pass that is not short sets bit
0 and leaves bit 1 as it was. Bit 1 stays set through any number of later
passes until it is cleared.

A write of 1 to a bit of ``IRQ_STATUS`` clears that bit alone, and a write of
0 leaves it. A summary can be taken in the cycle in which such a write ends its
data phase. The bits that the summary sets are then set, and a bit that it
does not set is cleared by the write.

``irq`` is high while ``IRQ_STATUS[0]`` and ``IRQ_ENABLE[0]`` are both high or
``IRQ_STATUS[1]`` and ``IRQ_ENABLE[1]`` are both high. It follows both
registers in the same cycle.

A fabric reset clears both bits and both enables. A core reset alone neither
sets nor clears a bit. A pass that a core reset ends reports nothing, so it
sets neither bit. A short pass that ends during a fabric reset or in its
synchronizer delay sets both bits when its summary is reported after the reset,
or neither bit when it reports nothing or its report was already taken.

.. list-table:: Meeting points of revision eco2
   :header-rows: 1
   :widths: 50 50

   * - requests that meet
     - outcome
   * - summary of a short pass and a write of 1 to ``IRQ_STATUS[1]`` in one cycle
     - bit 1 is set
   * - summary of a pass that is not short and a write of 1 to ``IRQ_STATUS[1]`` in one cycle
     - bit 1 is cleared
   * - any summary and a write of 1 to ``IRQ_STATUS[0]`` in one cycle
     - bit 0 is set, as in the base revision

Revision eco3: pool size and window length limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision eco3 contains revision eco2 and gives a defined result to the pool
sizes and window lengths that the base revision leaves outside the interface.
All that is not named here is as in revision eco2.

No register is added or removed. The rules are as follows.

* Pool size. A write to ``CONFIG`` with a value above 27 in bits [12:8]
  stores N = 27, and a read of ``CONFIG`` then returns 27 in these bits.
  T is stored as written. N is therefore never above 27.
* Window length above 256. A request with W from 257 to 511 is taken as
  W = 256 at acceptance. Its result beats and its summary equal those of the
  same request with W = 256.
* Window length 0. A request with W = 0 has no candidate. Its pass sends one
  beat with ``mac_res_last`` and ``mac_res_empty`` high, the candidate fields
  zero, ``mac_res_threshold`` 0 and ``mac_res_short`` low, whatever L, the
  period and the configuration are. Its summary gives k = 0 and not short in
  ``STATUS`` and 0 in ``COUNTS``. It sets ``IRQ_STATUS[0]`` and leaves
  ``IRQ_STATUS[1]`` as it was.

With these rules the candidates of every request follow the base revision's
formula ``C = W * (N - L + 1)``, with W above 256 counted as 256.

.. list-table:: Meeting points of revision eco3
   :header-rows: 1
   :widths: 50 50

   * - requests that meet
     - outcome
   * - AHB write of N above 27 to ``CONFIG`` during a pass
     - N is stored as 27 and reads as 27 at once. The write starts a copy
       that is taken when the pass ends, and the pass keeps its pool size
   * - AHB write of N above 27 while a copy is pending
     - held in wait states until the copy is taken, as any write, then
       stored as 27
   * - MAC request with W above 256
     - accepted as any request, and its pass is the pass with W = 256
   * - MAC request with W = 0
     - accepted as any request, and its pass sends the one empty beat above
