Interface
=========

Granadilla-XR is seen from outside as four row input lanes, four engine output ports, a register port on its own clock and a scan port. This document gives what is observed at those ports, cycle by cycle where it matters, and is the reference for the testbench and the reference model. Where two requests can meet on one address or resource, the outcome is given, or the order is stated to be free.

Release 1.6 hands off three parts: revision C of the 1.06 GHz part and the 1.2 GHz grade, with replication queues of 512 rows a lane (the 512-row parts), and the derivative, with 1,024 rows a lane. The grade has release 1.1's registers, so bit 2 of ``STATUS`` reads 0 on it and ``STATUS`` ignores every write. At the ports and registers the derivative differs from revision C only in the queue depth, the build row that overflows a build and ``QUEUE_ROWS``, and the rest of this document holds for every part.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part
     - Queue rows a lane
     - Overflow row
     - ``QUEUE_ROWS`` (0x12)
   * - Revision C and the 1.2 GHz grade, release 1.6
     - 512
     - 513th
     - Unmapped, reads 0
   * - Derivative, release 1.6
     - 1,024
     - 1,025th
     - 0x00000400

Ports
-----

All ports of the core domain are sampled and driven on the rising edge of ``clk``. All ports of the register domain are sampled and driven on the rising edge of ``reg_clk``. The two clocks are asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.943 ns. Shift clock of scan chains 0 to 15.
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, synchronous, active low.
   * - ``row<N>_tvalid``
     - in
     - 1
     - ``clk``
     - Row lane N (0 to 3) has a transfer.
   * - ``row<N>_tready``
     - out
     - 1
     - ``clk``
     - Row lane N accepts a transfer. Driven from a register.
   * - ``row<N>_tdata``
     - in
     - 128
     - ``clk``
     - Key in bits 63:0, row pointer in bits 127:64.
   * - ``row<N>_tuser``
     - in
     - 2
     - ``clk``
     - Row code, see `Row codes`_.
   * - ``engine<N>_tvalid``
     - out
     - 1
     - ``clk``
     - Engine port N (0 to 3) has a transfer. Driven from a register.
   * - ``engine<N>_tready``
     - in
     - 1
     - ``clk``
     - Engine N accepts a transfer.
   * - ``engine<N>_tdata``
     - out
     - 128
     - ``clk``
     - Row as received, or zero for a marker. Driven from a register.
   * - ``engine<N>_tuser``
     - out
     - 2
     - ``clk``
     - Row code, see `Row codes`_. Driven from a register.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 4.0 ns. Shift clock of scan chain 16.
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - Register domain reset, synchronous, active low.
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Register request.
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 6
     - ``reg_clk``
     - Word address, see `Register map`_.
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Request done. High for exactly one cycle. Driven from a register.
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read, zero otherwise.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs. Chains 0 to 15 shift on ``clk``, chain 16 on ``reg_clk``.
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs. Each chain inverts an odd or even number of times, see the specification's section on test.

All row and engine ports follow AXI4-Stream. A transfer completes at a rising edge at which both ``tvalid`` and ``tready`` are high. Once ``engine<N>_tvalid`` is high, it stays high and ``engine<N>_tdata`` and ``engine<N>_tuser`` stay unchanged until the transfer completes. The block never waits for ``row<N>_tvalid`` before raising ``row<N>_tready``, and ``engine<N>_tvalid`` never depends on ``engine<N>_tready`` in the same cycle.

Row codes
---------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - ``tuser[1:0]``
     - At a row input
     - At an engine output
   * - 00
     - Build row.
     - Build row.
   * - 10
     - Last build row of this lane. It is a build row and ends the lane's build.
     - Never sent.
   * - 01
     - Probe row.
     - Probe row.
   * - 11
     - End-of-build marker with no row. ``tdata`` is ignored.
     - End-of-build marker. ``tdata`` is zero.

Rows and builds
---------------

The block works on one build at a time, and every lane takes part in every build. After a reset every lane has an open build. A lane ends its build with a row coded 10, with a marker coded 11, or with a probe row, which ends the build exactly as a marker would and is then a probe row of that build. A lane with no build rows sends only the marker. Code 10 and code 11 on a lane whose build is already ended start the lane's next build: code 10 is then a one-row build, and 11 an empty one. Code 00 on such a lane starts the next build with that row.

The build's rows are stored in the lanes' replication queues, 512 rows a lane on the 512-row parts and 1,024 on the derivative. When every lane has ended its build, the block takes its decision from the sketches (see `Decision`_) and then delivers the build in one of two modes.

Broadcast
  Every build row goes to all four engine ports, lane 0's rows first, then lane 1's, lane 2's and lane 3's, each lane's rows in arrival order. Each port then receives one marker. The probe rows of the build that follow go each to exactly one port, the least loaded (see `Least-loaded allocation`_).

Scatter
  Every build row and every probe row goes to engine port ``hashA[1:0]``, where ``hashA`` is the CRC-32 of its key. Each port receives one marker after the last build row that it receives and before its first probe row.

A build that reaches a build row past the queue on any lane (the 513th, or the 1,025th on the derivative) is delivered in scatter mode, whatever the decision. From that row on, every queue delivers its rows by hash while the build goes on, and rows arrive at the engine ports before the build ends.

Ordering holds at every engine port:

- Rows from one lane to one port keep their order.
- Every build row of build k that a port receives comes before its marker of build k, and every probe row of build k after it.
- Every row of build k+1, and its marker, comes after every probe row of build k at that port.
- Between lanes, the order of rows at a port is free, except for broadcast build rows, which arrive in lane order.

Flow control follows from the one build in flight:

- A probe row waits at its row input, with ``row<N>_tready`` low, until every build row of its build and every port's marker have entered the staging FIFOs of the engine ports. The one exception is the probe row that ends an open build: its transfer completes, as for the code 10 row or marker that would end the build, and it then waits inside the lane's input slice, with ``row<N>_tready`` low behind it.
- After any transfer that ends a lane's build (code 10, code 11, or a probe row on an open build), ``row<N>_tready`` is low until the lane may go on.
- The first row or marker of a lane's next build waits at its row input until the current build's decision is taken and the lane's queue has delivered every row of the current build.
- A lane may start its next build while other lanes still send probe rows of the current build. Rows of the next build then wait in the queues, and the next decision is applied only after every probe row of the current build has been sent to the engine ports.
- A probe row of the next build that follows a lane's empty next build waits at its row input until the next build has been delivered, as any probe row does.

Delivery is lossless and never reorders what the rules above fix. ``engine<N>_tready`` held low by one engine stalls that port alone, until the buffers that feed it (a two-row staging FIFO and a 128-row partition buffer) are full. Then the rows that must go to that port wait, and the lanes that hold them stop accepting rows.

Hashes
------

Both hashes are computed over the 64-bit key as eight bytes, byte 0 (key bits 7:0) first, each byte least significant bit first, with an initial value of ``0xFFFFFFFF`` and a final XOR of ``0xFFFFFFFF``. This is the reflected form of each polynomial, so that hash A equals the usual CRC-32 of the key stored little-endian.

.. list-table::
   :header-rows: 1
   :widths: 12 24 20 22 22

   * - Hash
     - Polynomial
     - Reflected constant
     - Key 0x0000000000000000
     - Key 0x0123456789ABCDEF
   * - A
     - CRC-32, 0x04C11DB7
     - 0xEDB88320
     - 0x6522DF69
     - 0x443BE247
   * - B
     - CRC-32C, 0x1EDC6F41
     - 0x82F63B78
     - 0x8C28B28A
     - 0x65B0D823

Hash A picks the scatter port from bits 1:0. Hash B passes through a fixed 32-bit bijection before it addresses the sketch:

.. code-block:: text

   h1 = b ^ (b >> 16)
   h2 = (h1 * 0x045D9F3B) mod 2^32
   f  = h2 ^ (h2 >> 16)

The sketch register index is ``f[9:0]``. The rank is one plus the number of leading zeros of ``f[31:10]``, from 1 (``f[31]`` set) to 23 (``f[31:10]`` zero).

Sketch and estimate
-------------------

Each lane keeps 1,024 registers ``M[0..1023]`` of values 0 to 23. A build row with key hash index ``j`` and rank ``r`` sets ``M[j] = max(M[j], r)``. Every build row counts, whatever the spacing and order of rows with equal index. Markers and probe rows do not update the sketch. All registers are zero after a core reset and after each decision.

For a set of registers ``M`` (one lane's, or the merged ``max`` of the four lanes' register by register), the estimate ``E`` is computed in integers:

.. code-block:: text

   S   = sum over j of 2^(23 - M[j])                (at most 2^33)
   V   = number of j with M[j] = 0
   raw = floor(755542 * 2^23 / S)
   if raw <= 2560 and V > 0:  E = LC(V)
   else:                      E = min(raw, 2^32 - 1)

755542 is ``round(0.7213 / (1 + 1.079/1024) * 1024^2)``. ``LC(V)`` approximates ``1024 ln(1024/V)`` with a table ``T[k] = round(4096 log2(1 + k/32))`` for k = 0 to 32:

.. code-block:: text

   T = 0, 182, 358, 530, 696, 858, 1016, 1169, 1319, 1465, 1607, 1746,
       1882, 2015, 2145, 2272, 2396, 2518, 2637, 2754, 2869, 2982, 3092,
       3200, 3307, 3412, 3514, 3615, 3715, 3812, 3908, 4003, 4096

   e   = floor(log2 V)                     (0 to 10)
   x   = V << (10 - e)                     (1024 to 2047)
   i   = x[9:5],  r = x[4:0]
   L   = 4096 e + T[i] + floor((T[i+1] - T[i]) * r / 32)
   LC  = floor((40960 - L) * 11357 / 65536)

Decision
--------

When every lane has ended its build and every sketch update of the build has been written, the block merges the sketches, computes the merged estimate and each lane's estimate, and clears the sketches. With ``E`` the merged estimate and ``g`` the value of ``CONTROL.GUARD``, the build is broadcast when all of these hold, and scattered otherwise:

- ``CONTROL.BROADCAST_EN`` is 1,
- no lane reached a build row past the queue in this build (see `Rows and builds`_),
- ``E + m`` is less than every ``THRESHOLD<N>``, where the margin ``m`` is 0 for ``g`` = 0 and ``floor(E / 2^(g+2))`` for ``g`` = 1 to 7.

``E`` is the estimate as saturated at 2^32 - 1 above. The sum ``E + m`` is formed in 33 bits and compared with each threshold without truncation, so it cannot wrap to a small value, and a saturated estimate is scattered at every value of ``g``. With ``g`` = 0 no margin is added. The margin is 12.5% of ``E`` at ``g`` = 1 and halves with each step, to about 0.2% at ``g`` = 7. The table gives the largest merged estimate that is broadcast with every threshold at its reset value.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - ``GUARD``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Largest ``E`` broadcast, thresholds 4,096
     - 4,095
     - 3,640
     - 3,855
     - 3,971
     - 4,032
     - 4,064
     - 4,080
     - 4,088

The decision uses ``BROADCAST_EN``, ``GUARD`` and the four thresholds as the registers held them together at one edge of ``reg_clk`` (see `Crossings between the clocks`_).

Least-loaded allocation
-----------------------

In broadcast mode each probe row goes to one port. A port's load is the number of rows held in its staging FIFO and partition buffer, as registered in the previous cycle. Ports are ranked by load, the lower port number first among equal loads, and ports with no free staging entry are left out. The lanes that offer a probe row in a cycle are served in a rotating order, and the first served takes the first port in the ranking, the second the next, and so on. The port that a given probe row reaches is therefore free at the interface. Each probe row reaches exactly one port, and a lane's probe rows that reach one port keep their order.

Register map
------------

``reg_addr`` is a word address. Unmapped addresses read 0 and ignore writes, and are acknowledged as any other. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x00000001
     - Bit 0 ``BROADCAST_EN`` and bits 3:1 ``GUARD``, see the field table below. Bits 31:4 read 0.
   * - 0x01 to 0x04
     - ``THRESHOLD0`` to ``THRESHOLD3``
     - RW
     - 0x00001000
     - Table size of engine 0 to 3 in distinct keys.
   * - 0x08
     - ``STATUS``
     - RO, bit 2 W1C
     - 0x00000000
     - Bit 0 ``BROADCAST``: the last decision was broadcast. Bit 1 ``OVERFLOW``: the last build reached a row past the queue on some lane (the 513th, or the 1,025th on the derivative). Bit 2 ``OVERFLOW_SEEN``: some build since the flag was last cleared reached a row past the queue, see below. Bits 31:16 ``DECISIONS``: decisions since the last core reset, modulo 65536. Other bits read 0.
   * - 0x09
     - ``MERGED_ESTIMATE``
     - RO
     - 0x00000000
     - Merged estimate of the last build.
   * - 0x0A to 0x0D
     - ``LANE_ESTIMATE0`` to ``LANE_ESTIMATE3``
     - RO
     - 0x00000000
     - Estimate of lane 0 to 3's sketch alone, last build.
   * - 0x0E to 0x11
     - ``LANE_ROWS0`` to ``LANE_ROWS3``
     - RO
     - 0x00000000
     - Build rows (codes 00 and 10) of lane 0 to 3 in the last build, saturating at 2^32 - 1.
   * - 0x12
     - ``QUEUE_ROWS``
     - RO
     - 0x00000400
     - Rows of each lane's replication queue, 0x00000400 (1,024) on the derivative. On the 512-row parts 0x12 is unmapped and reads 0, which software takes as 512.

Software tells the queue depths apart by reading ``QUEUE_ROWS``.

``CONTROL`` holds two fields:

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``BROADCAST_EN``
     - 1
     - 1 allows a build to be broadcast, 0 scatters every build.
   * - 3:1
     - ``GUARD``
     - 0
     - Margin added to the merged estimate before it is compared with the thresholds, see `Decision`_. 0 adds none.
   * - 31:4
     -
     - 0
     - Read 0. Writes are ignored.

``STATUS.OVERFLOW_SEEN`` is set at the ``reg_clk`` edge at which the register domain takes a status transfer whose ``OVERFLOW`` bit is 1, and stays set through later decisions. A write to ``STATUS`` with bit 2 at 1 clears it. A write with bit 2 at 0 leaves it, and the other bits of ``STATUS`` ignore every write. A register domain reset clears it. A core reset leaves it, as it leaves the rest of the register domain's copy of the last status. The 1.2 GHz grade has no ``OVERFLOW_SEEN``, as the opening of this document says.

The register port is a request and acknowledge handshake. A request is taken at a rising edge of ``reg_clk`` at which ``reg_req`` is high, ``reg_ack`` is low and the register domain is out of reset. ``reg_ack`` is high for the one cycle after that edge, and for a read ``reg_rdata`` then holds the register's value as of that edge. A write takes effect at that edge. The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees ``reg_ack``, and then drops ``reg_req`` or presents its next request. Every request is acknowledged one cycle after it is taken, without waiting for the core clock, so a requester that keeps ``reg_req`` high is served every second cycle.

Crossings between the clocks
----------------------------

The register domain sends ``CONTROL`` (``BROADCAST_EN`` and ``GUARD``) and the four thresholds to the core after every change, after a reset of either domain, and whenever the core reports that it holds no valid copy. The core sends the status word, the five estimates and the four row counts to the register domain after every decision. Both transfers are held buses with a four-phase request and acknowledge through two-stage synchronizers.

The outcome of requests that meet on one value:

- A threshold or control write taken before the last lane ends its build is used by that build's decision. One taken after the decision is used by the next one. Between the two, which value the decision uses is free.
- A decision takes ``BROADCAST_EN``, ``GUARD`` and the four thresholds from one transfer, as the registers held them at one edge of ``reg_clk``. It never combines fields from before a write with fields from after it. For example, with a merged estimate of 4,000 and every threshold at 4,096, a write that changes ``CONTROL`` from 0x0000000E to 0x00000003 between the end of the build and the decision leaves the build scattered, because both settings scatter it (``BROADCAST_EN`` 0 before, 4,000 + 500 after).
- After a decision, ``STATUS``, the estimates and the row counts read the new values within 16 ``reg_clk`` cycles of the decision, which is taken before the first row or marker of the build is valid at an engine port. ``STATUS.DECISIONS`` changes with them, so software can poll it.
- A read of ``STATUS``, an estimate or a row count taken at the edge at which the new copy arrives returns the old value. The first read that returns the new ``DECISIONS`` is therefore taken one edge after the copy arrived.
- A clearing write to ``STATUS`` taken at the edge at which a copy with ``OVERFLOW`` at 1 arrives leaves ``OVERFLOW_SEEN`` set, so no overflow is lost. A clearing write one edge later clears it.
- A decision taken while the register domain is in reset, or whose transfer is still in flight when the register domain leaves reset, is either delivered whole or not delivered, and which is free. If the decision is not delivered, the registers read zero until the next decision. ``OVERFLOW_SEEN`` follows the status that is delivered.
- A core reset ends a status transfer in flight, so a decision taken in the last few core cycles before the reset may not be delivered. A decision whose first row has left an engine port before the core reset is always delivered.

Resets
------

Each reset is synchronous to its own clock and is registered twice on entry. Let edge R be the first rising edge at which the reset input is sampled low, and edge X the first rising edge after it at which it is sampled high.

Core reset (``rst_n``):

- The core state is reset at edge R+2 and at every edge until X+1. The port registers behind ``row<N>_tready`` and ``engine<N>_tvalid`` take the reset one edge earlier, so no transfer completes at edge R+2. Every row inside the block is discarded. Rows transferred at the row ports at edge R or later are discarded, and rows still inside the block at edge R are delivered only if their transfer at the engine port completes at edge R+1 or earlier.
- From edge R+2, ``row<N>_tready`` and ``engine<N>_tvalid`` are low.
- From edge X+2 the core clears the sketches, which takes 128 cycles, and waits for the register domain to send its current ``CONTROL``, ``GUARD`` included, and the thresholds again. ``row<N>_tready`` rises only once both are done. Every lane then has an open build, as after power-up, and ``STATUS.DECISIONS`` counts from zero at the next decision.
- The register domain keeps its registers and its copy of the last status, estimates and row counts, and its port works on through the core reset.

Register domain reset (``reg_rst_n``):

- The register domain's state is reset at edge R+2 and at every edge until X+1, counted on ``reg_clk``. ``reg_ack`` is low from edge R+2 and no request is taken until edge X+2. A request taken at edge R+1 is acknowledged at edge R+2, and the reset undoes its write. A request held through the reset is taken at edge X+2.
- ``CONTROL`` (``BROADCAST_EN`` 1, ``GUARD`` 0) and the thresholds return to their reset values and are then sent to the core. The reset values count as a write taken at edge X+2 (see Crossings between the clocks). Traffic goes on meanwhile.
- The status, estimate and row count registers, ``OVERFLOW_SEEN`` included, read zero until the next decision.

No port accepts a transfer while the logic behind it is in reset or clearing.

Throughput and latency
----------------------

With all engines always ready:

- Scatter sustains at least 2.5 rows a cycle over the four engine ports with uniform random keys, while all four inputs are valid and in the delivery of a scattered build.
- Broadcast delivers one row a cycle on every port from its first to its last build row.
- A lane whose build has overflowed, in a build that every lane has started, offering a row every cycle while no other lane sends, takes at least 150 rows in the 200 cycles after the row that overflowed the build.
- A scatter probe row that meets no other row reaches its engine port exactly 6 cycles after its transfer at the row port: the transfer at the engine port completes 6 edges after the one at the row port. The specification's limit is 10, which leaves room for wire stages added at layout.

After a stall, the rows held for engine port N leave at two rows in three cycles or faster once ``engine<N>_tready`` is high: the k-th of them completes its transfer within 3k/2 + 8 cycles of the first edge at which ``engine<N>_tready`` is high, with ``engine<N>_tready`` held high. This holds while no further row for port N is taken at the row ports until they have left. Rows that arrive for the port compete with the partition buffer's macro reads, and arriving at one row in two cycles they hold the drain to that rate.
