Reference model
===============

The reference model is plain Python 3.11 with numpy. It computes the
descriptor of a patch pair exactly as the specification defines it, generates
the patterned wafer patch workload, and models one partition's update path
cycle by cycle for all eight matrices at once. The bank hash and the
replacement rule of the pending-increment table were chosen with it, and the
expected descriptors and memory BIST signatures of the testbench come from it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``model/tde_model.py``
     - quantizer, Sobel histogram, co-occurrence matrices, moments, the
       49-word descriptor, stream packing, memory BIST signatures, and a
       command line that prints or checks the descriptor of a case
   * - ``model/workload.py``
     - seeded generator of the patterned wafer patch workload
   * - ``model/update_path.py``
     - cycle model of the partition update path and the hash and replacement
       study
   * - ``model/make_cases.py``
     - writes the directed cases in ``tests/cases/``

Functional model
----------------

``descriptor(test, reference, tag, sequence, qoffset)`` returns the 49 words
of a pair from two 64 x 64 pixel arrays. It is built from ``quantize``,
``histogram`` (Sobel on raw pixels, interior centres only), ``glcm`` (one
32 x 32 matrix for one partition offset) and ``moments``. Moments are reduced
modulo 2^32 as in the hardware, although no moment of a 64 x 64 patch can
reach that. Every matrix of every pair has a count sum of 4,032 at 0 and 90
degrees and 3,969 at 45 and 135 degrees.

The command line reads a case and prints one 64-bit word per line, or
compares with the expected file::

   python3 model/tde_model.py tests/cases/row63_column63
   python3 model/tde_model.py --check tests/cases/row63_column63
   python3 model/tde_model.py --tag 0x1234 --qoffset 3 --sequence 9 tests/cases/mixture

Generated cases
---------------

``model/make_cases.py`` writes three files per case and an index
``cases.txt`` that gives each case its TAG, QOFFSET and sequence number.
Every file starts with a ``//`` comment line that names the generator, so the
files load with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Format
   * - ``NAME.ref.hex``
     - 512 reference words, 16 hex digits, word 0 first
   * - ``NAME.test.hex``
     - 2,048 test beats, 4 hex digits, beat 0 first
   * - ``NAME.desc.hex``
     - 49 descriptor words, 16 hex digits, header first

The sequence numbers are the positions in the index, so the cases reproduce
the expected headers when they run in index order from the release of
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 8 48

   * - Case
     - TAG
     - QOFFSET
     - Seq.
     - Content
   * - ``row63_column63``
     - 0x0D63
     - 0
     - 0
     - line-space reference, test with a bright defect along row 63
       (columns 48 to 63) and column 63 (rows 48 to 63), design review DR-3
   * - ``column_grating``
     - 0x0C02
     - 0
     - 1
     - period-2 column grating of pixels 40 and 200 (levels 5 and 25), one
       defect pixel
   * - ``flat_straddle``
     - 0x0F80
     - 0
     - 2
     - flat field of 128 with noise (levels 15 and 16), disc or line defect
   * - ``line_space_qoffset5``
     - 0x0A05
     - 5
     - 3
     - row line-space of 59 and 131, where 59 + 5 crosses a quantizer step
   * - ``saturation``
     - 0x05A7
     - 0
     - 4
     - one pixel value in both patches, so one bin takes the whole count
   * - ``contacts``
     - 0x0C0A
     - 0
     - 5
     - workload contact array
   * - ``mixture``
     - 0x0313
     - 0
     - 6
     - workload mixture
   * - ``noise_qoffset7``
     - 0x0E07
     - 7
     - 7
     - uniform noise over all levels, every update a table miss

Patterned wafer patch workload
------------------------------

The workload consists of seven pattern kinds. Every random number is drawn
from one generator per kind, ``numpy.random.default_rng([seed, kind])``,
where kind is the position in the list below, so a kind gives the same pairs
whichever other kinds are generated. A testbench generator does not need to
reproduce these draws. It must follow the same rules, and its stall figures
will then agree with the ones below in the mean.

A pattern is built in real numbers. The reference is the pattern rounded to
the nearest integer and clipped to 0 to 255. The test patch is the same
pattern with one defect added, then Gaussian noise of standard deviation
uniform in 0.5 to 1.5, rounded and clipped the same way.

Two-level patterns draw a level pair as follows. The lower level is a uniform
integer in 0 to 215, the higher one is the lower plus a uniform integer in 40
to 160, limited to 255, and the two are swapped with probability one half.
The first level of the pair is written as a, the second as b.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Rule (r row, c column)
   * - ``grating_row``
     - a where r is even, b where r is odd
   * - ``grating_column``
     - a where c is even, b where c is odd
   * - ``grating_diagonal``
     - a where r + c is even, b elsewhere
   * - ``line_space``
     - pitch from {4, 6, 8, 10, 12, 16}, line width round(pitch x U(0.25,
       0.75)) limited to 1 to pitch - 1, phase uniform in 0 to pitch - 1, and
       lines across rows or across columns with probability one half. A pixel
       is a (line) where (position + phase) mod pitch is less than the width,
       b (space) elsewhere.
   * - ``contacts``
     - row and column pitch each uniform in 4 to 12, contact size uniform in
       2 to pitch - 2 in each direction, a phase in each direction. A pixel is
       a (contact) where both positions fall inside the size, b elsewhere.
   * - ``flat``
     - mean 8k + U(-2, 2) with k uniform in 1 to 31, plus per-pixel Gaussian
       noise of standard deviation uniform in 1 to 3. This noise belongs to
       the pattern, so the reference carries it too. At QOFFSET 0 the pixels
       fall on both sides of the multiple of 8.
   * - ``mixture``
     - two different kinds from the six above, split across rows or across
       columns at a position uniform in 16 to 48, the first kind before the
       split

The defect is placed at a position uniform over the whole patch, edges
included, and adds an amplitude of plus or minus U(32, 96). With probability
one half it is a disc of radius U(1, 3) around the position, otherwise a
one-pixel line of 3 to 8 pixels running right or down from the position and
clipped at the patch edge.

Two adversarial patterns lie outside the workload. Each pixel is 8q plus a
uniform integer in 0 to 7, where q is uniform over all 32 levels (noise), or
over the levels whose bins all fall in bank 0 of the chosen hash (noise in
one bank, 8 levels). The test and reference patches are drawn independently.

Update path model
-----------------

``model/update_path.py`` models the four partitions and their eight matrices
behind one front end. Only QOFFSET 0 is studied, because the flat fields are
built to straddle a step at that offset. The model assumes the following
timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Behaviour in the model
   * - front end
     - accepts a test beat in every cycle in which all four registered
       ``bc_ready`` are high, with no gap between pairs; the reference is
       always loaded, and the descriptor sink is always ready
   * - broadcast
     - two register stages, so a beat accepted in cycle t enters the input
       buffers at the end of cycle t + 2
   * - input buffer
     - 16 beats; ``bc_ready`` for cycle t + 1 is high when at least 6 entries
       are free at the end of cycle t; the buffer keeps accepting beats of
       the next pair during flush, drain and sweep
   * - pair forming
     - update 0 and update 1 per matrix and beat; at 0 degrees these are the
       pairs (c - 1, c), with the held pixel, and (c, c + 1), at the other
       offsets the pixels c and c + 1; an update whose neighbour lies outside
       the patch is dropped
   * - pending table
     - processes both updates of a beat in the cycle that takes the beat
   * - banks
     - a write-out of cycle t reads its bank at t + 1 and writes at t + 3,
       forwarding from the updates that read at t and t - 1; one update per
       bank and cycle; a beat whose write-outs put two updates in one bank of
       either matrix takes a second cycle
   * - flush
     - after the last beat, the entries of both tables go out at one per bank
       and cycle
   * - drain and sweep
     - 3 cycles after the last flush cycle, then 2,048 / ``GLCM_LANES`` =
       1,024 cycles; the next pair's first beat is taken in the following
       cycle

The pending table of each matrix holds eight entries of a 10-bit bin
{i[4:0], j[4:0]} and an 8-bit count. The two updates of a beat are applied
in order.

#. Two updates of one beat to one bin act as a single update of +2.
#. A hit adds to the entry's count. An entry whose count reaches 254 or more
   is written out with its count and freed. The count therefore never
   exceeds 255 (253 + 2).
#. A miss takes the lowest-numbered free entry with the update's count. With
   no free entry it evicts the least recently used entry, the one allocated
   or hit least recently, and writes it out. The entry just used by update 0
   of the same beat is never the victim of update 1.

The bank model adds every write-out through the read-modify-write pipeline.
It marks a read as undefined when the update that writes on the same edge
has the same word, and fails if such a read is not covered by forwarding. At
the end of each pair it sweeps the banks into matrices and compares them with
``glcm`` and with the count sums. All runs below gave equal matrices.

Bank hash and replacement rule
------------------------------

The chosen bank hash is::

   bank = i[0] ^ j[4] ^ j[3] ^ j[0]
   word = {i[4:0], j[4:1]}
   j[0] = bank ^ i[0] ^ j[4] ^ j[3]       (bin from bank and word)

The word address is that of the initial hash (bank i[0] ^ j[0]), so only the
bank select changes. The replacement rule is least recently used, and the
saturation threshold is 254.

A beat stalls when two of its write-outs of one matrix fall in one bank, and
that depends only on the XOR of their two bin addresses. The study therefore
records that XOR for every such beat from the table traces and counts the
stalls of all 1,023 hashes of the family (bank = XOR of a subset of the ten
bin bits) at once. Stalls of the test and reference matrices of one beat
count once. Which bit of the subset is dropped from the word does not change
the stall count, and the lowest one is dropped. The choice takes the simplest
rule, and then the hash with the fewest bits, whose stall count is within 3%
of the best. The rules compared are round robin (a pointer that advances on
every eviction), oldest allocated first, random (a 16-bit LFSR), least
recently used and smallest count.

Stall cycles summed over four partitions, 336 pairs (seeds 1 to 3, 16 pairs
per kind):

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 12 12 12 12

   * - Rule
     - Best hash
     - Best
     - i0^j4^j3^j0
     - i0^j0
     - Best 1 bit
     - Best 2 bits
   * - round robin
     - i0^j4^j3^j0
     - 9,063
     - 9,063
     - 10,103
     - 9,829
     - 9,470
   * - oldest
     - i4^i3^i2^i0^j0
     - 8,609
     - 8,899
     - 9,761
     - 9,426
     - 9,024
   * - random (LFSR)
     - i0^j4^j3^j2^j0
     - 7,590
     - 7,609
     - 8,599
     - 8,232
     - 7,843
   * - least recently used
     - i0^j4^j3^j0
     - 6,076
     - 6,076
     - 7,323
     - 6,516
     - 6,339
   * - smallest count
     - 8-bit subset
     - 7,310
     - 7,540
     - 8,991
     - 8,502
     - 7,936
   * - no table
     - i0^j4^j3^j0
     - 665,467
     - 665,467
     - 1,197,456
     - 921,555
     - 831,828

The best hash under least recently used stalls 20% less than the best hash
under any other rule, so no simpler rule is within 3%. Under it the best hashes of one to three
bits are 7.2%, 4.3% and 3.8% above the four-bit hash. Because the best of
1,023 hashes is picked on the same data, the choice was checked on seeds 4
to 6 (336 other pairs). There the best hash gave 3,769 stall cycles, the
chosen one 3,805 (+1.0%), i0 4,114, i0^j4 4,137 and the initial i0^j0 4,833.

Stall cycles per pair of the chosen hash and rule, by pattern and partition
(mean over 48 pairs per kind), with the initial hash under the oldest-first
rule for comparison:

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 11 11 11 11

   * - Pattern
     - 0
     - 45
     - 90
     - 135
     - 0 (initial)
     - 45 (initial)
     - 90 (initial)
     - 135 (initial)
   * - row grating
     - 0.90
     - 0.21
     - 0.12
     - 0.19
     - 1.06
     - 0.33
     - 0.40
     - 0.29
   * - column grating
     - 0.98
     - 0.52
     - 2.06
     - 0.54
     - 1.62
     - 1.10
     - 8.31
     - 0.60
   * - diagonal grating
     - 1.29
     - 2.35
     - 2.56
     - 0.60
     - 3.33
     - 7.88
     - 9.19
     - 0.92
   * - line-space
     - 14.17
     - 9.90
     - 0.50
     - 9.15
     - 20.46
     - 13.92
     - 1.10
     - 14.67
   * - contacts
     - 15.27
     - 8.06
     - 2.21
     - 7.50
     - 18.90
     - 10.94
     - 3.10
     - 10.08
   * - flat
     - 1.27
     - 0.35
     - 0.29
     - 0.50
     - 1.71
     - 1.00
     - 0.77
     - 0.77
   * - mixture
     - 17.40
     - 12.38
     - 4.85
     - 10.46
     - 24.58
     - 20.31
     - 8.73
     - 17.27

On gratings and flat fields the table holds every active bin, and the only
write-outs are saturated entries. Two bins that gain one count per beat
saturate on the same beat. Under i0^j0 the bins (a, b) and (b, a) share a
bank, and so do all diagonal bins, so such write-outs always collide. Line-space patterns, contacts and
mixtures stall mostly on evictions at noisy edges.

Throughput
----------

The cycle model runs each kind of seed 1 as a stream of 16 pairs. A pair's
figure is the interval between the first accepted test beats of that pair and
the next, as the testbench measures ``FIGURE pair_cycles``. A pair without
stalls takes 3,069 to 3,080 cycles (2,048 beats, flush, drain, 1,024 sweep
cycles and the pipeline).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Configuration
     - Worst
     - Mean
     - Stalls per partition and pair
     - Target
   * - least recently used, i0^j4^j3^j0
     - 3,219
     - 3,087.1
     - 4.3
     - 3,700
   * - oldest first, i0^j0
     - 3,245
     - 3,091.8
     - 7.1
     - 3,700
   * - round robin, i0^j4^j3^j0
     - 3,243
     - 3,090.7
     - 6.6
     - 3,700
   * - no table, i0^j4^j3^j0
     - 5,095
     - 3,642.1
     - 480.9
     - 3,700
   * - no table, i0^j0
     - 5,095
     - 4,065.2
     - 911.6
     - 3,700
   * - adversarial noise (chosen)
     - 4,605
     - 4,605
     - 1,476
     - not applicable
   * - adversarial noise in one bank (chosen)
     - 4,983
     - 4,981
     - 1,862
     - not applicable

The chosen configuration meets the target with 481 cycles to spare on the
worst pair of the workload, a line-space pair. Per pattern kind the worst
pairs are 3,084 (row grating), 3,091 (column grating), 3,088 (diagonal
grating), 3,219 (line-space), 3,175 (contacts), 3,082 (flat) and 3,190
(mixture). The front end idles 4 to 31 cycles per pair while the partitions
stream. About three of them fall at the start of each pair, while the full
input buffers reopen, and the rest follow the stalls of the slowest
partition.

Noise over many levels misses the table on almost every update, so every
beat writes out two entries per matrix and about 72% of beats stall in at
least one matrix. Noise restricted to the levels of one bank stalls nearly
every beat, and every hash of the family has such a level set. A pair of
such noise took 4,983 cycles in the model, and no pair can take more than
about 5,100 (two cycles for every beat). The throughput target does not
cover these patterns.

Memory BIST signatures
----------------------

``bist_signature(macro)`` and ``partition_signature()`` give the fault-free
MISR values. The MISR is cleared at the start of the run. On every read
compare it takes the read word in 16-bit slices, lowest first, one step per
slice: sig = ((sig << 1) & 0xFFFF) ^ (0x002D if sig[15]) ^ slice. March C-
runs through port A and then through port B with the signature carried
across, five reads per address and pass. A single-port macro runs both
passes on its one port, and the 256-word macro reads addresses 0 to 255
only. A partition's signature takes its four bank signatures by the same
step, in the order test 0, test 1, reference 0, reference 1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Collar
     - Reads
     - Signature
   * - 1P 512x64 (staging)
     - 5,120
     - 0x71C6
   * - 2P 256x32 (line buffer)
     - 2,560
     - 0xA0CE
   * - 2P 512x16 (bank)
     - 5,120
     - 0xA0CE
   * - partition (its four banks)
     - 20,480
     - 0x64F4

An earlier rule folded the slices of a word by XOR before one step. With
solid backgrounds an all-ones word of 32 or 64 bits then folds to zero, and
the four equal bank signatures of a partition cancel in an XOR, so those
signatures stayed 0x0000 and told nothing. Taking the slices one step at a
time, and the bank signatures likewise, removes both losses. The line buffer
and the bank give the same value because both see the same sequence of
16-bit slices. The sticky compare flags of the collars remain the primary
pass or fail result.

Rerunning
---------

The commands run from the repository root. The study uses four worker
processes and writes its report to ``build/model/update_path.txt``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Run time
   * - ``python3 model/update_path.py``
     - 82 s with 4 workers
   * - ``python3 model/update_path.py --cases tests/cases``
     - 2 s
   * - ``python3 model/make_cases.py``
     - 1 s
   * - ``python3 model/workload.py --seed 1 --pairs 16``
     - 1 s

``update_path.py`` takes ``--seeds``, ``--holdout``, ``--pairs``,
``--margin``, ``--compare`` and ``--jobs``. With ``--cases`` it runs every
listed case through the cycle model with ``--hash`` and ``--rule`` (by
default the chosen ones) and prints the cycles, stalls and matrix check of
each.
