Detector bias against ratio
===========================

The timing detector squares the captured pilot, correlates the squared
samples with a DDS at the aliased symbol-rate bin and takes the angle with a
CORDIC, after "Symbol Synchronization of Single-Carrier Signal with
Ultra-Low Oversampling Rate Based on Polyphase Filter" (Wang, Song, Hu),
sections 2.1 and 3. Two additions keep the bias low at the block's short captures:

* The squared samples are differenced before the correlation, so the DC
  term of the squared pilot cannot leak into the bin. The difference lags
  half a DDS step and turns the line by a quarter turn, and the error
  removes both exactly.
* A triangle window opens 4 samples after the first pilot symbol and closes
  at the end of the buffer. Up to 8.5 samples of the capture lie before the
  pilot, and without the window their data and the pilot's own start-up
  gave up to 0.02 symbol of error at 8/7.

Near a ratio of 2 the bin approaches half the sample rate and meets its own
mirror, so above the threshold the buffer is first interpolated by two with
a six-tap half-sample filter (155, -34, 7)/256.

The sweep runs the bit-exact model before its final rounding on noise-free signals
from ``make_signal()``. For each ratio and INTERP setting, the bias at one
timing offset is the mean error over 16 pilot alignments (pilot start
symbols 40 to 55, each with its own data), and the table gives the worst of
9 offsets from -0.48 to 0.48 symbol. The last column is the worst single
estimate with INTERP as ``interp_for()`` sets it. Command::

    python3 model/sweep_bias.py --jobs 3

Results (1/1000 symbol, the requirement is under 3.91):

.. list-table::
   :header-rows: 1

   * - ratio
     - INTERP off
     - INTERP on
     - setting
     - worst trial
   * - 8/7
     - 0.87
     - 2.15
     - off
     - 1.78
   * - 1.25
     - 0.62
     - 0.50
     - off
     - 1.46
   * - 1.5
     - 0.24
     - 0.64
     - off
     - 2.48
   * - 1.75
     - 0.42
     - 0.45
     - off
     - 1.00
   * - 1.8
     - 0.74
     - 0.64
     - off
     - 1.15
   * - 1.82
     - 0.64
     - 0.33
     - on
     - 0.95
   * - 1.9
     - 0.30
     - 0.30
     - on
     - 0.83
   * - 1.96
     - 2.94
     - 0.33
     - on
     - 0.79
   * - 1.98
     - 759
     - 0.74
     - on
     - 1.31
   * - 2
     - 230
     - 1.02
     - on
     - 2.10

The script prints all 22 ratios of the sweep. With INTERP off the bias
meets the limit from 8/7 to 1.96 and fails above it; with INTERP on it meets
the limit over the whole range. The threshold stays at 1.8, as the
specification sets it (``interp_for()`` returns true above 1.8), which
leaves margin on both sides. The worst bias with the chosen setting is 1.02
at ratio 2.

With correct timing at 8/7, 1.5 and 2, over 4 frames of 16 alignments each,
all 192 rounded estimates are 0.

The sweep runs in about 15 s on three processes. It covers noise-free
full-scale signals only. Noise, a weak pilot and a clock offset were not
swept. At a quarter of full scale a few spot checks gave up to 4.2/1000
symbol, and about the same with wider words in the detector, so that figure
comes from the 8-bit rounding of the samples.
