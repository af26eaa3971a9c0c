# Quiet-line noise mode in the model

Command: `make noise-mode` (`python3 -m model.experiments.noise_mode`, also
part of `make model-results`). Output in `build/model-line/noise_mode.txt`.

Tree: the model files as committed in 29e7d81 (run on the working tree
before that commit, whose model files it holds unchanged), with the noise mode of
specification Section 21 in `model/selt/noise.py` and `model/selt/quiet.py`
and the engine floor table `tests/cases/engine_floor.txt`. The figures
below were produced by `make noise-mode` on that tree with six worker
processes in 199 s, on a machine shared with other jobs. The target
ended with exit 0 and `misses: 0`.

## 1 Run

Every symbol went through the bit-exact input shift, lane transform, power
and saturating power sum of the model, at the default shift of 2. Each of
the five quiet lines of specification Section 21.9 ran one stream of 65,536
symbols for the n = 16 and spread figures, and a stream of its own of 256
symbols for the n = 8 figures. The streamed sums were compared with
`noise.noise_samples_to_sums` on the same 256 symbols and were equal on
every line. Readings were converted by `noise.line_noise_dbm`, which
subtracts the floor table of Section 21.8 before the logarithm, and the
same sums were also converted without the subtraction for the comparison
of Section 3. The conversion run drew its white noise with constants typed
into the run (35.328 MS/s, 1/8192 V, 1.5, 100 ohm), not from the model,
and judged the reading against the density itself. The floor run compared
the lane's output with 2^s times an exact transform of 256 symbols of
converter samples (Section 21.8).

## 2 Results

The following table gives the figures against the limits of Section 21.9.

| Run                                  | Limit                   | Result                        |
|--------------------------------------|-------------------------|-------------------------------|
| Conversion, tones 1 to 1023, n = 16  | 0.1 dB                  | largest error 0.051 dB        |
| Floor at s = 2, white-q samples      | 1 dB                    | 0.90 dB                       |
| Band accuracy, n = 8                 | 0.3 dB                  | 93 of 93 judged bands         |
| Band accuracy, n = 16                | 0.3 dB                  | 93 of 93 judged bands         |
| Skirt bands (radio), n = 8 and 16    | 0.3 dB                  | 32 of 32 at each n            |
| Leakage prediction, radio sines      | 1e-6 relative           | 1.2e-11                       |
| Spread, `POWER_W` = 51               | 10%, n = 0 to 16        | ratio 0.958 to 1.069          |
| Spread, 30-bit sum                   | 10% until it saturates  | n = 0 to 12, then saturated   |
| Radio line, 200 LSB sine             | saturates at s = 3 only | as stated                     |

The floor per shift, in dB against 1/12 LSB^2 (-155.05 dBm/Hz):

      shift  white-q samples        white-140   worst band (white-q)      floor table
          0          6.68 dB          7.46 dB         16.40 dB, band  0          7.36 dB
          1          2.71 dB          3.26 dB         10.02 dB, band  0          3.24 dB
          2          0.90 dB          1.07 dB          5.25 dB, band  0          1.06 dB
          3          0.24 dB          0.29 dB          2.00 dB, band  0          0.29 dB

The spread figures and the first saturation of the 30-bit sum (after 7,568
symbols) are unchanged from the earlier run, because the sums are.

## 3 Floor removed in the conversion

In the earlier run the conversion of Section 21.7 did not remove the
engine's floor, so a band read the line's noise plus the floor. A band
exactly 6 dB above the floor read 10 log10(1.25) = 0.97 dB high, and the
0.3 dB limit held only from 11.4 dB above it. Eight judged bands missed,
all 8 to 11 dB above the floor. The limit was kept. The conversion now
subtracts the expected floor F_s[k] of the record's shift per tone and
clamps what is left at F_s[k] / 16, marking such tones as below the floor.

The following table compares the same sums converted both ways, the
earlier conversion under "Floor not removed". It lists every judged band less
than 12 dB above the floor, as printed by the run.

| Band                          | Above floor | Floor not removed | Floor removed |
|-------------------------------|-------------|-------------------|---------------|
| white-140, band 0, n = 8      | 9.81 dB     | +0.54 dB, miss    | +0.04 dB      |
| white-140, band 0, n = 16     | 9.81 dB     | +0.51 dB, miss    | -0.00 dB      |
| xtalk, band 3, n = 8          | 7.97 dB     | +0.68 dB, miss    | +0.02 dB      |
| xtalk, band 4, n = 8          | 10.08 dB    | +0.46 dB, miss    | +0.05 dB      |
| xtalk, band 5, n = 8          | 11.23 dB    | +0.33 dB, miss    | +0.01 dB      |
| xtalk, band 3, n = 16         | 7.97 dB     | +0.69 dB, miss    | +0.03 dB      |
| xtalk, band 4, n = 16         | 10.08 dB    | +0.43 dB, miss    | +0.02 dB      |
| xtalk, band 5, n = 16         | 11.23 dB    | +0.33 dB, miss    | +0.01 dB      |
| radio, band 0 (skirt), n = 8  | 9.81 dB     | +0.01 dB          | -0.01 dB      |
| radio, band 0 (skirt), n = 16 | 9.81 dB     | +0.02 dB          | -0.00 dB      |
| All judged bands, both n      |             | 242 of 250        | 250 of 250    |

The largest judged error is now +0.12 dB, on band 15 of white-120 at
n = 8, 34 dB above the floor, where the floor plays no part. The white-q
line is not judged. After the subtraction 907 of its tones are below the
floor at n = 8 and 1021 at n = 16, because its small samples hold
0.083 LSB^2 in all rather than the 1/6 LSB^2 of noise and quantization
that the table assumes for a busy line.

## 4 Floor table

The table holds F_s[k] for every shift and tone in LSB^2 of mean lane
output power. `make noise-floor` writes it from 4096 symbols of white
noise of 1 LSB rms at the converter input (seed 52017), and `make
noise-floor-check`, part of `make check`, writes it again in memory and
compares it line by line, in 8 s with four processes on this tree. The lane's rounding
error is 11.8 LSB^2 per tone at every shift on the table's samples, and
11.9 to 12.2 LSB^2 on the white-140 samples of the floor run, so the table
stands for the busy lines whose readings depend on it.
The floor run prints the rounding error at the lane output and its fixed
part, the squared mean over the symbols:

      shift   samples   total     fixed   share   fixed 1..3
          2   white-q    9.79      4.57     47%        265.4
          2 white-140   11.94      5.53     46%        392.7

A single constant per shift was also run, in a copy of the model with
the mean of the table's column in place of the per-tone values. Band 0 of
white-140 then read +0.39 dB at n = 8 (`--log2-max 8`), because the fixed
error of the round-half-up rule raises the floor of tones 1 to 31 (440
LSB^2 on tones 1 to 3 against a mean of 54.5 LSB^2 at s = 2). The table is
therefore per tone.

| Conversion at s = 2, run at n = 8     | Judged bands within 0.3 dB |
|---------------------------------------|----------------------------|
| floor not removed                     | 242 of 250                 |
| one constant per shift (copy)         | 248 of 250                 |
| floor table per tone                  | 250 of 250                 |

## 5 Floor measurement

A first version of the floor run compared the lane's output with an exact
transform of the shifted samples, divided by 4^s. A planted fault that
left out the input shift went through it unseen, because the comparison
assumed the shift it should check. The floor run compares with 2^s times
an exact transform of the converter samples.

| Floor at s = 2, white-q samples, against | Correct model | Input shift left out |
|------------------------------------------|---------------|----------------------|
| exact transform of the shifted samples   | 0.90 dB       | 0.89 dB, passes      |
| 2^s times the converter samples          | 0.90 dB       | 2.48 dB, miss        |

The floor at s = 2 is 0.90 dB on the white-q samples, the line that
Section 21.8 names, and 1.07 dB on the busier white-140 samples, so its
margin is thin.

## 6 Planted faults

Each check was seen to fail on a copy of the model with one fault. The
last six rows belong to the floor removal and the review changes. The
experiment ran with `--log2-max 8`, whose n = 8 figures come from two
streams, and the vector checks on the short set.

| Fault in the copy                             | Check that failed                                   |
|-----------------------------------------------|-----------------------------------------------------|
| tone spacing 35.328 MHz / 8192                | conversion (+6.02 dB), every judged band            |
| tone power without Q^2                        | spread (ratio 1.41 at every n), conversion          |
| input shift left out                          | floor (2.48 dB at s = 2), radio saturation          |
| leakage without the image term                | leakage (relative error 0.50), 39 of 64 skirt bands |
| floor of s = 0 subtracted at s = 2            | xtalk bands 3 and 4 at n = 8 (+0.36 to +0.51 dB)    |
| one value of the floor table changed by 0.001 | `make noise-floor-check` (1 line differs)           |
| word 7 bit 4 never set in the noise record    | `vectors --verify` (engine noise p11 word 7)        |
| narrow power sum written at 41 bits           | `test_averager_power_entries`                       |
| format of `lane_noise_out_sS.hex` left out    | `test_every_file_listed_and_parsed`                 |

## 7 Not done or unchecked

Only one seed per line was run, and the conversion only at the default
shift. The floor table was judged only at the default shift, and at s = 0
its mean lies 0.68 dB above the white-q floor, so readings near the floor
at s = 0 would be pulled low. The clamp at F_s[k] / 16 is exercised only
by the white-q line, which is not judged. The xtalk shaping was checked
only through the band figures. The converter clock offset of
`quiet.quiet_samples` was not run. The record's lane-overflow bit is
checked only where a counted symbol saturates, because every symbol of the
engine case is counted, so a settle symbol that saturates alone is not in
the vectors.
