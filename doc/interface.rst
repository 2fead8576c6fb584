Pointer-UCU interface
=====================

Pointer-UCU counts the distinct 32-bit keys in four independent streams of key vectors. Each of the four slices takes one vector per cycle, counts every key it sees in eight hashed table banks, and at the end of a stream returns the table contents on the result bus. A key that meets a different key already resident in its table entry cannot be stored, so its count leaves on the spill-out port instead. The consumer gets the count of every distinct key of a stream by adding up the result entries and the spill words of that stream.

All ports except the AHB-Lite port and ``hclk`` are on the core clock ``clk``. Every handshake is valid/ready: a transfer happens on a rising edge of its clock where both are 1. A source must hold its valid and payload until the transfer happens. Ready may change at any time.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``key{s}_valid``, ``key{s}_ready``
     - in, out
     - 1
     - Key vector handshake of slice s (s = 0 to 3)
   * - ``key{s}_data``
     - in
     - 256
     - Eight keys, lane i in bits 32i+31 to 32i
   * - ``key{s}_mask``
     - in
     - 8
     - Lane i holds a key when bit i is 1
   * - ``key{s}_last``
     - in
     - 1
     - Last vector of a stream
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - Result bus handshake
   * - ``res_data``
     - out
     - 128
     - Two table entries, entry 0 in bits 63 to 0
   * - ``res_slice``
     - out
     - 2
     - Slice that the beat comes from
   * - ``res_last``
     - out
     - 1
     - Last beat of that slice's drain
   * - ``spill_valid``, ``spill_ready``
     - out, in
     - 1
     - Spill-out handshake
   * - ``spill_data``
     - out
     - 64
     - One spill word, or the end marker's word
   * - ``spill_slice``
     - out
     - 2
     - Slice that the word comes from
   * - ``spill_last``
     - out
     - 1
     - End marker of that slice's stream
   * - ``hclk``
     - in
     - 1
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - Test mode, 0 in functional operation
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - 10
     - Scan chains

Keys and hashing
----------------

A lane is real when its mask bit is 1. Lanes whose mask bit is 0 are ignored whatever data they carry, and a vector may have no real lane at all. The key 0xFFFFFFFF is an ordinary key.

Each key has a table bank and an entry index, computed from the 16-bit fold of the key:

.. code-block:: text

   h[15:0] = key[15:0] ^ key[31:16]
   bank    = h[9:0] mod BANKS        (h[2:0] for the default of 8 banks)
   index   = h[9:3]

With eight banks, the keys 0 to 1023 therefore land in 1024 different entries, and the keys of one vector land in distinct banks when their values of ``h[2:0]`` differ.

Counting
--------

A slice counts how often each key occurs in a stream. Equal keys inside one vector count together, and so do equal keys at the end of one vector and the start of the next when ``key{s}_valid`` stays 1 between their transfers. After a cycle with ``key{s}_valid`` at 0 they may be two updates. Every update of an entry with key K and count n has one of three outcomes:

.. list-table::
   :header-rows: 1

   * - Entry before
     - Outcome
   * - Empty
     - The entry takes key K with count n
   * - Holds key K
     - n is added to its count, which saturates at 2^31 - 1
   * - Holds another key
     - The entry stays as it was, and the spill word {K, n} is sent to the spill-out port

A resident key is never evicted before the drain, so within one stream a key is either in its table entry or in one or more spill words, never both. The n of a spill word is the count of one update. It lies between 1 and 16, because an update carries the count of one run of equal keys in a vector plus at most the count carried over from the vector before. The consumer adds up every spill word of a key.

Updates of one entry in back-to-back cycles never stall, and each sees the result of the one before. When the sum of an update would exceed 2^31 - 1, the count is set to 2^31 - 1 and the slice's bit in the SATURATED register is set. An update that reaches 2^31 - 1 exactly does not set it.

Throughput
----------

Each slice accepts one vector per cycle as long as the unique keys of each vector land in distinct banks. A vector that puts m of its unique keys on one bank, and no more on any other, takes m cycles. So each extra key on a bank costs exactly one cycle. A vector with no real key takes one cycle. The key ports stay ready under sustained traffic that meets these rules, provided the result and spill-out ports are ready and the spill-out port can keep up: the vectors that the four slices accept in any n consecutive cycles make at most n spill words and end markers in all, which is one word a cycle. Bursts above that rate can cost a slice a cycle now and then. In releases 1.0 to 1.4 the key port of a slice could also stop for one cycle in five to seven while one or two of its banks spilled at that rate or below it.

A slice's table update logic can be stopped by back-pressure from the spill-out port. Each slice has a spill path of six words per bank (five in releases 1.0 to 1.4), 256 words in the spill buffer and a few registers. When it is full, the slice stops accepting vectors until ``spill_ready`` drains it.

Streams and the drain
---------------------

A stream is every vector of a slice from the first vector after reset or after the previous stream's drain, up to and including the vector with ``key{s}_last`` = 1.

After the last vector's keys are in the table, the slice drains. It reads every entry of every bank, sends the valid ones two to a beat on the result bus, and clears them. The drain's length is free. It reads all 128 indices and waits for the result bus to take each beat. The entry format in ``res_data`` is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62 to 32
     - count[30:0]
   * - 31 to 0
     - key

Entry 0 is bits 63 to 0 and entry 1 bits 127 to 64. A beat has entry 0 valid whenever entry 1 is valid, and every beat but the last has at least one valid entry. The order of entries in a drain is free. Every drain ends with exactly one beat that has ``res_last`` = 1. That beat may carry valid entries, and has both entries invalid when nothing was left to send. An empty stream, in which no vector had a real key, still produces one such beat.

The slice also sends an end marker on the spill-out port, with ``spill_last`` = 1, behind every spill word of the stream. What the marker's ``spill_data`` holds depends on the release:

.. list-table::
   :header-rows: 1

   * - Release
     - ``spill_data`` of an end marker
   * - 1.0
     - 0
   * - 1.1 to 1.3
     - Bits 15 to 0 hold the number of spill words of that slice's stream that left on the spill-out port before the marker, modulo 65,536. Bits 63 to 16 are 0.
   * - 1.4
     - Bit 63 is 1. Bits 15 to 0 hold the word count as in release 1.1, and bits 62 to 16 are 0.

From release 1.1 each slice has its own count. It is cleared by ``rst_n`` and starts again at 0 after each end marker of its slice, so it counts exactly the words between the previous marker (or the reset) and this one. COMMAND bit 0 does not clear it. The consumer can compare the count with the spill words it received for the stream to detect lost words. End markers are not counted.

From release 1.4 bit 63 of ``spill_data`` is the end marker flag. It is 1 on an end marker and 0 on a spill word, and it equals ``spill_last`` in every ``clk`` cycle, idle and reset cycles included. The flag serves a consumer that sorts the beats by ``spill_slice`` into one queue of 64-bit words per slice. Each queue holds its slice's streams one after another, and the word with bit 63 set ends each of them, so the queue needs no 65th bit for ``spill_last``. Words of different slices interleave on the port, and the consumer still needs ``spill_slice`` to sort them. Software can tell from the ID register whether markers carry the flag.

Spill words have the format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62 to 32
     - count[30:0]
   * - 31 to 0
     - key

A stream is complete for the consumer once it has seen both the ``res_last`` beat and the ``spill_last`` marker of its slice. From the cycle after ``key{s}_ready`` accepts a last vector, the slice accepts no further vector until its drain has finished and its end marker has left the slice. The key port's own two-entry staging buffer may accept up to two vectors of the next stream during that time.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two updates of one entry in back-to-back cycles
     - Applied in stream order, the second sees the first
   * - Several keys of one vector on one bank
     - Applied one a cycle, in ascending order of key
   * - A key and a different resident key
     - The key spills, the resident entry is unchanged
   * - Spill words and drain beats of one stream
     - Order between the two ports is free
   * - Spill words of one slice
     - Words of one bank in the order their updates left it, so the words of each key in stream order. The order between banks is free. Every word of a stream comes before its end marker, and the next stream's words after it
   * - Drain beats of one slice
     - Every beat of a stream before its ``res_last`` beat
   * - Beats or words of different slices
     - Order is free, on both ports. The spill-out port serves the slices that have words waiting in turn (round robin)
   * - Several slices draining at once
     - The result bus takes turns between them: once a draining slice has a beat ready, at most 16 beats of other slices pass before it

The consumer must not make ``spill_ready`` wait for ``res_last``, nor ``res_ready`` wait for ``spill_last``, because a slice can wait on one port while it sends on the other.

Register port
-------------

The AHB-Lite port is a subordinate on ``hclk``. A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are 1. Only 32-bit accesses (``hsize`` = 2) to word addresses are supported. Every other access gets an ERROR response, as does any access to an address that is not listed below and a write to a register that is not writable. ERROR takes the usual two cycles, the first with ``hreadyout`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 8 54

   * - Address
     - Name
     - Access
     - Core
     - Contents
   * - 0x000
     - ID
     - RO
     - no
     - 0x55430001 in releases 1.0 to 1.3, 0x55430002 from release 1.4. Bits 31 to 16 are 0x5543 and bits 15 to 0 give the stepping.
   * - 0x004
     - STATUS
     - RO
     - no
     - Bit 0 READY, bit 1 IN_RESET, bit 2 CLEARING, other bits 0
   * - 0x008
     - COMMAND
     - WO
     - yes
     - Write 1 to bit 0 to clear every counter, 1 to bit 1 to clear SATURATED. Bits 31 to 2 are ignored. Reads return 0 and need no core.
   * - 0x00C
     - SATURATED
     - RO
     - yes
     - Bit s is set when a count of slice s saturated
   * - 0x100 + 16s
     - VECTORS{s}
     - RO
     - yes
     - Vectors accepted at ``key{s}``
   * - 0x104 + 16s
     - KEYS{s}
     - RO
     - yes
     - Real lanes accepted at ``key{s}``
   * - 0x108 + 16s
     - SPILLS{s}
     - RO
     - yes
     - Spill words of slice s sent on the spill-out port, end markers not counted
   * - 0x10C + 16s
     - STREAMS{s}
     - RO
     - yes
     - ``res_last`` beats of slice s sent on the result bus

The counters are 32 bits wide, wrap around, and are cleared by the core reset and by COMMAND bit 0. They count in the core clock domain. A read of one of them, or of SATURATED, takes a snapshot through a handshake between the clocks, so it takes several ``hclk`` cycles with ``hreadyout`` = 0 and returns a value that the register held at some time during the access. A read includes every transfer made at the ports before its address phase. COMMAND writes also pass this handshake.

STATUS bits are the core's state as seen in the ``hclk`` domain. IN_RESET is 1 while the core is in reset, CLEARING is 1 while the tables are cleared after that reset, and READY is 1 when both are 0. An access that needs the core (the column "Core") gets an ERROR response whenever READY is 0 at its address phase. If the core enters reset while such an access waits for its handshake, the access ends with ERROR, or with OKAY when the core had already answered it (a read then returns a value from before the reset). Its second ERROR cycle, with ``hreadyout`` = 1, ends at or before the sixth rising ``hclk`` edge after ``rst_n`` falls.

Resets
------

``rst_n`` resets the core: the slices, the staging buffers, the spill buffer, the drain arbiter and the counters. It asserts asynchronously and is then synchronized, so the core's registers enter and leave reset on ``clk`` edges. ``hresetn`` resets the AHB-Lite port alone. Each handshake between the two clocks is held in its idle state while either domain is in reset, so a reset on one side never creates or repeats a transfer on the other.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` and 16 ``hclk`` cycles
     - Every stream in progress is lost, including result beats and spill words not yet transferred. The key ports are not ready and ``res_valid`` and ``spill_valid`` are 0 from the fourth ``clk`` edge after ``rst_n`` falls until the table clear has finished. The table clear ends between 128 and 160 ``clk`` cycles after ``rst_n`` rises. Core accesses on the AHB-Lite port get ERROR when their address phase ends at or after the sixth rising ``hclk`` edge after ``rst_n`` falls, until STATUS.READY is 1 again. Counters and SATURATED are cleared.
   * - ``hresetn``
     - 8 ``hclk`` and 8 ``clk`` cycles
     - The AHB-Lite port returns to idle. Streams, counters and SATURATED are not touched. A COMMAND write whose reset arrives before its response has finished takes effect once or not at all. The port takes a transfer in the first ``hclk`` cycle after ``hresetn`` rises, and a core access then behaves as STATUS says.

The minimum lengths cover the two synchronizer stages and two further stages of each reset in each domain, the handshake between the clocks returning to idle in both domains, and one edge for the pipelines, which all have synchronous resets. With both resets together, each must meet its own minimum. No port accepts a transfer, and no valid output is asserted, while the logic behind it is in reset or in the table clear after ``rst_n``.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift both are 1, both resets are held inactive, and each chain shifts one bit per ``clk`` or ``hclk`` edge at up to 100 MHz. Chains 0 to 7 belong to the slices (slice s owns chains 2s and 2s+1), chain 8 is the top's core domain and chain 9 its fabric domain. Scan flops hold the inverse of the bit they shifted in, so a chain delivers its data inverted an odd or even number of times. The integration notes give the inversion of each chain.
