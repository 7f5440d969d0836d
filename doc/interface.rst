Garrya-TDE interface
====================

Garrya-TDE takes a 64 x 64 test patch on a pixel stream and a golden reference patch on a word port, and returns one descriptor of 49 words for each pair: a header, the magnitude-weighted orientation histograms of both patches, and the co-occurrence moments of both patches at four offsets. This document gives what is seen at the ports and registers of `tde_top` and of its partition `tde_glcm`. The floorplan, clocking and budgets are in the Garrya-TDE plan.

Top-level ports
---------------

All data ports are valid/ready streams on `clk`. A transfer takes place on a rising edge of `clk` at which valid and ready are both high. A source never lowers valid, nor changes data, until its transfer has taken place, and the engine keeps to the same rule on `desc_valid`. While `rst_n` is asserted or a memory BIST run is in progress, a source may lower valid without a transfer. A word still offered when the port is ready again is taken as the first word of a new pair.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - `clk`
     - in
     - 1
     -
     - core clock, 120 MHz
   * - `rst_n`
     - in
     - 1
     - async
     - core reset, active low
   * - `pclk`
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to `clk`
   * - `presetn`
     - in
     - 1
     - async
     - APB reset, active low
   * - `tclk`
     - in
     - 1
     -
     - shift frame strobe, 20 MHz, used in scan shift only
   * - `test_mode`
     - in
     - 1
     - static
     - 0 in functional use
   * - `scan_en`
     - in
     - 1
     -
     - scan enable, 0 in functional use
   * - `scan_in`
     - in
     - 40
     - shift groups
     - scan chain inputs, bits 7..0 the top's group, bits 8+8p+k chain k of partition p
   * - `scan_out`
     - out
     - 40
     - shift groups
     - scan chain outputs, numbered as `scan_in`
   * - `pix_valid`, `pix_ready`
     - in, out
     - 1, 1
     - `clk`
     - test pixel stream handshake
   * - `pix_data`
     - in
     - 16
     - `clk`
     - two test pixels
   * - `ref_valid`, `ref_ready`
     - in, out
     - 1, 1
     - `clk`
     - reference word handshake
   * - `ref_data`
     - in
     - 64
     - `clk`
     - eight reference pixels
   * - `desc_valid`, `desc_ready`
     - out, in
     - 1, 1
     - `clk`
     - descriptor handshake
   * - `desc_data`
     - out
     - 64
     - `clk`
     - descriptor word
   * - `desc_last`
     - out
     - 1
     - `clk`
     - high on the last word of a descriptor
   * - `paddr`, `psel`, `penable`, `pwrite`, `pwdata`
     - in
     - 12, 1, 1, 1, 32
     - `pclk`
     - APB3 request
   * - `prdata`, `pready`, `pslverr`
     - out
     - 32, 1, 1
     - `pclk`
     - APB3 response
   * - `irq`
     - out
     - 1
     - `pclk`
     - interrupt, active high, level

Every output of the top is driven by a register, so no path runs from an input to an output.

Pixel formats
-------------

A patch holds 64 x 64 pixels p[r][c] of 8 bits, row r = 0 at the top, column c = 0 at the left.

The test patch arrives as 2,048 beats in raster order. Beat b carries row r = b / 32 and column pair cp = b mod 32, with `pix_data[7:0]` = p[r][2cp] and `pix_data[15:8]` = p[r][2cp+1].

The reference patch arrives as 512 words in raster order. Word w carries the eight pixels 8w to 8w+7, so that `ref_data[8k+7:8k]` = p[w/8][8(w mod 8)+k] for k = 0 to 7.

Functions
---------

The definitions below are exact; the reference model in model/ implements them.

Quantizer. Each pixel is reduced to one of 32 levels, q = min(p + QOFFSET, 255) >> 3, with QOFFSET taken from the CFG register.

Gradients. For every interior pixel (r and c both from 1 to 62) of each patch, on the raw 8-bit pixels:

* gx = (p[r-1][c+1] + 2 p[r][c+1] + p[r+1][c+1]) - (p[r-1][c-1] + 2 p[r][c-1] + p[r+1][c-1])
* gy = (p[r+1][c-1] + 2 p[r+1][c] + p[r+1][c+1]) - (p[r-1][c-1] + 2 p[r-1][c] + p[r-1][c+1])
* magnitude m = \|gx\| + \|gy\|, from 0 to 2,040
* octant o = 4 [gy < 0] + 2 [gx < 0] + [\|gx\| > \|gy\|], from 0 to 7

The histogram H[o] of a patch is the sum of m over its interior pixels of octant o, as an unsigned 32-bit value.

Co-occurrence. Partition p (p = 0 to 3 for 0, 45, 90 and 135 degrees) uses the neighbour offset (dr, dc) = (0, +1), (-1, +1), (-1, 0) and (-1, -1) respectively. For every pixel (r, c) whose neighbour (r+dr, c+dc) lies inside the patch, bin P[i][j] is incremented, with i = q(r, c) and j = q(r+dr, c+dc). Each partition builds one 32 x 32 matrix for each patch. The counts of a matrix add up to 4,032 at 0 and 90 degrees and to 3,969 at 45 and 135 degrees.

Moments. With d = \|i - j\| and the sums taken over all 1,024 bins of a matrix, as unsigned 32-bit values:

.. list-table::
   :header-rows: 1

   * - name
     - definition
   * - count
     - sum P
   * - contrast
     - sum P d^2
   * - energy
     - sum P^2
   * - homogeneity
     - sum P HT[d], HT[d] = floor(65535 / (1 + d^2))
   * - sum_i, sum_j
     - sum P i, sum P j
   * - sum_ii, sum_jj
     - sum P i^2, sum P j^2
   * - sum_ij
     - sum P i j

The host forms means, variances and the correlation from these sums.

Descriptor
----------

Each pair gives one descriptor of 49 words, sent in pair order, with no gap between its words other than those the sink makes with `desc_ready`. `desc_last` is high on word 48 alone. In the table, {a, b} places a in bits 63:32 and b in bits 31:0.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - header: bits 15:0 TAG, bits 31:16 sequence number, bits 34:32 QOFFSET, bits 47:35 zero, bits 55:48 word count (49), bits 63:56 format version (0x01)
   * - 1 to 4
     - test histogram, word 1+k = {H[2k+1], H[2k]}
   * - 5 to 8
     - reference histogram, word 5+k = {H[2k+1], H[2k]}
   * - 9 + 10p + 5m + 0
     - {contrast, count} of partition p, matrix m (0 test, 1 reference)
   * - 9 + 10p + 5m + 1
     - {homogeneity, energy}
   * - 9 + 10p + 5m + 2
     - {sum_j, sum_i}
   * - 9 + 10p + 5m + 3
     - {sum_jj, sum_ii}
   * - 9 + 10p + 5m + 4
     - {zero, sum_ij}

TAG and QOFFSET are the values that the pair used. The sequence number counts the descriptors completed since `rst_n` was last released, modulo 65,536, so the first descriptor after a reset carries 0.

Pair sequence and flow control
------------------------------

A pair is processed in three phases. The reference is loaded into the staging memory, the test patch streams while the reference is read out beside it, and each partition then sweeps its matrices into moments. The engine keeps a full flag on the staging memory.

* `ref_ready` is high while the staging memory is not full, the core is out of reset, its configuration is valid, and no memory BIST run or bank clear is in progress. The flag is set by the transfer of reference word 511 and cleared when the stream reads that word for test beat 2,044. `ref_ready` rises on the first edge after the transfer of test beat 2,044, or later by the cycles in which a partition holds the stream. The next reference can therefore be loaded during the last beats and the sweep of the current pair.
* `pix_ready` is high only while the core is configured and out of reset, no memory BIST run or bank clear is in progress, and all four partitions can take beats. Beats 0 to 2,044 of a pair also need the staging memory to be full. Beats 2,045 to 2,047 need no further reference word, so they are taken after the flag has cleared. It also stays low before beat 0 of pair n+2 until descriptor n has been fully accepted, because pair n+2 reuses the histogram buffer of pair n.
* The CFG and TAG values are latched with beat 0 of each pair and hold for that pair.
* A partition starts the sweep of pair n+1 only once its features of pair n have been read by the descriptor unit, and the descriptor unit reads them only as `desc_ready` lets it. A stall of any length on `desc_ready` therefore loses nothing: the features of pair n+1 wait in the matrices, and the test stream stops before beat 0 of pair n+2.
* The first word of a descriptor is offered within 1,400 cycles of the transfer of the last test beat of its pair, provided that the previous descriptor has been accepted and `desc_ready` stays high.

At two statistics lanes a pair takes at most 3,700 cycles on the sustained patterned workload, measured between the first accepted test beats of consecutive pairs, with both sources and the sink always ready.

Registers
---------

The APB3 slave decodes `paddr[11:2]`, has no wait states outside the reset case below (`pready` is high in every access phase), and answers an access to an unmapped address, a write to a read-only register, or a read of the write-only CMD register with `pslverr` high, without effect. Unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x54444501
     - identification
   * - 0x004
     - CFG
     - RW
     - 0
     - bits 2:0 QOFFSET
   * - 0x008
     - TAG
     - RW
     - 0
     - bits 15:0 TAG
   * - 0x00C
     - CMD
     - WO
     -
     - bit 0 BIST_START: writing 1 requests a memory BIST run
   * - 0x010
     - STATUS
     - RO
     - 0
     - bit 0 READY (core configured and out of reset, no BIST run or bank clear), bit 1 BIST_BUSY, bit 2 BIST_DONE, bit 3 BIST_FAIL, bit 4 REF_FULL, bits 31:16 PAIR_COUNT
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 DESC_DONE, bit 1 BIST_DONE
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 DESC_DONE, bit 1 BIST_DONE
   * - 0x01C
     - BIST_FAIL
     - RO
     - 0
     - bit 0 staging memory, bit 1 test line buffer, bit 2 reference line buffer, bit 3+p any bank of partition p
   * - 0x020
     - FE_STALLS
     - RO
     - 0
     - cycles since `rst_n` in which a broadcast beat was held because a partition was not ready, saturating at 2^32 - 1
   * - 0x030
     - BIST_SIG0
     - RO
     - 0
     - bits 15:0 staging memory, bits 31:16 test line buffer
   * - 0x034
     - BIST_SIG1
     - RO
     - 0
     - bits 15:0 reference line buffer, bits 31:16 partition 0
   * - 0x038
     - BIST_SIG2
     - RO
     - 0
     - bits 15:0 partition 1, bits 31:16 partition 2
   * - 0x03C
     - BIST_SIG3
     - RO
     - 0
     - bits 15:0 partition 3

PAIR_COUNT counts the descriptors fully accepted since `rst_n` was released, modulo 65,536. DESC_DONE is set whenever PAIR_COUNT advances, and BIST_DONE when a memory BIST run ends. `irq` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE, and is registered in the `pclk` domain.

STATUS, BIST_FAIL, FE_STALLS and the signatures are copies of core state, refreshed at least once every 1 us while both domains are out of reset. A read returns core state no older than 1 us.

Configuration transfer
----------------------

CFG, TAG and CMD live in the `pclk` domain, and the core works from shadow copies. Every write to CFG, TAG or CMD starts a transfer of the whole register file to the shadows. A transfer carries a BIST_START request at most once. A write takes effect for every pair whose beat 0 is transferred 1 us or more after the write's access phase. For a pair that starts earlier, the pair uses either the old or the new values, and the order is free. Each pair takes TAG and QOFFSET from one state of the register file, never older than the state that the previous pair took.

The core marks its shadows invalid while its own reset is asserted and from the moment it sees `presetn` asserted, and keeps `pix_ready` and `ref_ready` low until a whole transfer that started after that reset has arrived. A pair already streaming keeps the values it latched at beat 0.

Memory BIST
-----------

Writing 1 to CMD.BIST_START requests a run. A request that arrives while a run is in progress is ignored. The core takes a request within 1 us of the write's access phase. The bank clear of step 6 is not part of the run, so a request during it starts a new run. Once the core takes the request:

1. `pix_ready` and `ref_ready` fall at once, and STATUS.BIST_BUSY reads 1.
2. If a descriptor is partly sent, the run waits until its last word has been accepted. No new descriptor starts.
3. The pair in progress, completed pairs whose descriptors have not started, and the staging memory's contents are discarded, and every pipeline and flag in the core returns to its reset state, as after `rst_n`, except the sequence number, PAIR_COUNT and FE_STALLS.
4. March C- runs on all 19 memories at once, first through port A and then through port B of each two-port memory. The single-port staging memory runs both passes on its one port. Each pass writes and reads solid backgrounds of all zeros and all ones, over addresses 0 to 511, and the 256-word line buffers skip addresses 256 and above.
5. The fail flags and signatures are latched, STATUS.BIST_DONE is set, STATUS.BIST_FAIL is the OR of the flags, STATUS.BIST_BUSY returns to 0, and IRQ_STATUS.BIST_DONE is set.
6. Each partition clears its four banks (512 cycles), with STATUS.BIST_BUSY and STATUS.READY at 0, then the ports become ready again. The host must then load a new reference and start a new test patch from beat 0.

BIST_FAIL and the signatures are valid only while STATUS.BIST_DONE reads 1. A run takes about 10,450 cycles of `clk` from the write to BIST_DONE, and the bank clear 512 more. Each memory's collar compares every read with the expected background and keeps a sticky fail flag. It also compacts every read word into a 16-bit signature, cleared at the start of the run, taking the word in 16-bit slices, lowest first, one step per slice: sig' = (sig << 1) xor (0x002D if bit 15 of sig was 1) xor slice. A partition's signature takes its four banks' signatures by the same step, in the order test 0, test 1, reference 0, reference 1. A fault-free run gives 0x71C6 for the staging memory, 0xA0CE for each line buffer and 0x64F4 for each partition.

Resets
------

`rst_n` resets the core domain and `presetn` the APB domain. Each is asserted asynchronously and released through a synchronizer of its own domain. Neither has to be asserted with the other.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - `rst_n` asserted, at least 4 cycles of `clk` (34 ns)
     - The core's pipelines, flags and shadows return to reset. `pix_ready`, `ref_ready` and `desc_valid` are low from the assertion. A pair in progress, the loaded reference and descriptors not yet sent are lost. After the release, each partition clears its banks (512 cycles) and a configuration transfer runs. Then `ref_ready` rises, and `pix_ready` rises once a reference is loaded. The APB registers keep their values, and STATUS.READY reads 0 until the core is ready. STATUS.BIST_DONE, BIST_FAIL and the signatures read 0. A descriptor accepted less than 1 us before the assertion may leave DESC_DONE unset.
   * - `presetn` asserted, at least 4 cycles of `pclk` (80 ns)
     - The APB registers, IRQ_STATUS and `irq` return to reset, and `pready` is low. The core goes on with the pair in progress and sends its descriptor, but its shadows are invalid, so `pix_ready` and `ref_ready` are low until the reset values have been transferred after the release. A BIST request that the core has not taken is cancelled. `pix_ready` and `ref_ready` fall within four cycles of `clk` of the assertion. A PAIR_COUNT advance or the end of a run less than 1 us before the assertion, or in the first 100 ns of the reset, may set its IRQ_STATUS bit after the release or be lost; a later one while `presetn` is asserted sets it after the release.
   * - both asserted
     - Both effects. After both releases the core takes the reset values of the registers.

The APB domain leaves reset two cycles of `pclk` after `presetn` is released. An APB access may start in the first cycle after the release. `pready` stays low until the domain is out of reset, and an access that is under way at that moment completes one cycle later, after its wait states. Every later access has none. A data transfer may be offered in the first `clk` cycle after `rst_n` is released, and is taken once ready rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write to CFG or TAG while a pair streams
     - the pair keeps the values latched at its beat 0; later pairs use the new ones (see the transfer timing above)
   * - BIST_START while a pair streams or a descriptor is being sent
     - the descriptor in progress completes, then the run starts and the pair in progress is discarded, as above
   * - BIST_START written again during a run
     - ignored
   * - BIST_START written while `rst_n` is asserted
     - cancelled, or run after the release
   * - reference words offered while the staging memory is full
     - `ref_ready` is low; they are taken after the stream has read word 511
   * - test beats offered before the reference is full
     - `pix_ready` is low; they are taken once the reference is full
   * - descriptor sink stalls
     - nothing is lost; the engine stops taking test beats before beat 0 of the pair after next
   * - `rst_n` alone in the middle of a configuration transfer
     - the transfer is repeated in whole after the release; a BIST request in it is cancelled
   * - `presetn` alone in the middle of a configuration transfer
     - the core waits for the transfer of the reset values; a BIST request that the core has not taken is cancelled, one that it has taken runs to its end
   * - one partition stalls on bank conflicts
     - the front end holds every partition's broadcast while any one of them is not ready, so the partitions drift apart by at most ten beats

Partition ports
---------------

`tde_glcm` has all its ports on its south edge. In the top, `u_glcm0` to `u_glcm3` have `cfg_offset` tied to 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - `clk`
     - in
     - 1
     - the partition's group clock from the clock hub
   * - `rst_n`
     - in
     - 1
     - the core reset, already synchronized by the top
   * - `bc_valid`, `bc_ready`
     - in, out
     - 1, 1
     - broadcast handshake; `bc_ready` is registered and falls when fewer than six of the 16 input buffer entries are free
   * - `bc_data`
     - in
     - 71
     - broadcast beat
   * - `cfg_offset`
     - in
     - 2
     - offset strap: 0, 1, 2, 3 for 0, 45, 90, 135 degrees
   * - `feat_valid`, `feat_ready`
     - out, in
     - 1, 1
     - feature handshake
   * - `feat_data`, `feat_last`
     - out
     - 64, 1
     - the ten feature words of the partition, in descriptor order, `feat_last` on the tenth
   * - `bist_cmd`
     - in
     - 16
     - memory BIST command bus
   * - `bist_fail`
     - out
     - 1
     - sticky fail flag, or a signature bit during signature read-out
   * - `test_mode`, `scan_en`
     - in
     - 1, 1
     - test controls
   * - `scan_in`, `scan_out`
     - in, out
     - 8, 8
     - the partition's scan chains

The broadcast beat for row r and column pair cp (c = 2cp) carries, for each patch, 30 bits: bits 4:0 q(r, c), 9:5 q(r, c+1), 14:10 q(r-1, c-1), 19:15 q(r-1, c), 24:20 q(r-1, c+1) and 29:25 q(r-1, c+2). Bits 29:0 hold the test patch, 59:30 the reference patch, 65:60 the row r and 70:66 the column pair cp. Pixels outside the patch are don't-care. The partition keeps q(r, c+1) of the previous beat of each patch, so that the 0 degree pairs of a beat are (c-1, c) and (c, c+1). Beat (63, 31) ends the stream phase of a pair.

The BIST command bus carries, by bit: 0 ACTIVE (a run is in progress: the partition holds its data path in reset and `bc_ready` low), 1 EN (the memories' BIST_EN pins), 3:2 OP (0 idle, 1 write, 2 read, 3 signature read-out), 4 PORT (0 for A, 1 for B), 5 BACKGROUND (0 all zeros, 1 all ones), 14:6 ADDRESS and 15 CLEAR (clears the collars' fail flags and signatures). The bus is registered on entry, and each collar acts on a command two cycles after it is on the bus. `bist_fail` follows a command at most eight cycles after it is on the bus. During OP 3, `bist_fail` carries bit ADDRESS[3:0] of the partition signature. When ACTIVE falls, the partition clears its banks as after reset.
