# Averaged noise floor against symbol count

Command: `python3 -m model.experiments.noise_floor` (part of `make model-results`).
Output in `build/model-line/noise_floor.txt`.

Commit: cb09d7a. The figures below were produced by `make model-results` on that tree.

## 1 Run

The echo of the open standard through the front end of `model/selt/line.py`
with 2 LSB rms of converter noise was generated for 65,536 symbols. Every
symbol went through the lane transform of the model, with no statistical
shortcut, and the running sums were kept at every power of two. The same
tones were summed with saturation at 30 to 36 bits. The floor at n is the
mean of `|S / 2^n - m|^2` over tones 2 to 1022, relative to the mean tone
power, where m is the mean of a second, independent stream of 65,536
symbols. The expected line is noise and converter step alone, 11.43 LSB rms
per tone and symbol, divided by 2^n, plus the variance of m.

## 2 Results

    lane rounding bias (m against the float transform): rms 2.39 LSB, largest 19.8 LSB at tone 3, -79.6 dB
      n  expected     W=30     W=31     W=32     W=33     W=34     W=35     W=36
      0     -66.0   -66.0    -66.0    -66.0    -66.0    -66.0    -66.0    -66.0
      8     -90.1   -90.1    -90.1    -90.1    -90.1    -90.1    -90.1    -90.1
     12    -101.9  -102.1   -102.1   -102.1   -102.1   -102.1   -102.1   -102.1
     14    -107.2  -107.1   -107.1   -107.1   -107.1   -107.1   -107.1   -107.1
     15    -109.4   -13.8*  -109.2   -109.2   -109.2   -109.2   -109.2   -109.2
     16    -111.2    -4.9*   -13.8*  -111.0   -111.0   -111.0   -111.0   -111.0
    * a sum of this width saturated at or before this count
      W = 30: 15   first saturation after 22943 symbols
      W = 31: 16   first saturation after 45886 symbols
    36-bit sums equal the averager's at n = 8: True
      open sums: largest magnitude 1533581352 (32 bits), record round trip exact: True
      Gamma through the stored records equals Gamma from the sums: True
      1000m/0.4 open against the float model: rms error 2.22e-04, largest 5.93e-04, masked tones 2
    run time 177 s

With 36-bit sums the floor follows the symbol count to n = 16, within
0.3 dB of the expected line. A 30-bit sum saturates after 22,943 symbols
and stops the floor at n = 15, a 31-bit sum after 45,886 symbols at n = 16.
Widths from 32 bits follow it to n = 16 with this echo, whose largest tone
is 23,400 (16 bits with the sign). A tone at the lane's full scale needs
34 bits at n = 16, so 36 bits leave two bits of margin.

## 3 Cause and fix

The first version measured the floor against the floating-point transform
of the noise-free echo. The floor then stopped at -79.6 dB from n = 8 on,
at every width. The cause is the lane's rounding, which adds half and
shifts, and so leaves a mean error on each tone that averaging keeps. It is
2.4 LSB rms and up to 20 LSB at tones 2 to 11. With converter noise the
bias is the same in every sum, so it cancels in the differences D, A and B
of calibration. The floor is now measured against an independent average,
which removes the bias and shows the noise itself.

| Reference of the floor         | Floor at n = 8 | Floor at n = 16 | Follows the count to |
|--------------------------------|----------------|-----------------|----------------------|
| float transform of the echo    | -79.3 dB       | -79.6 dB        | n = 2                |
| independent 2^16-symbol mean   | -90.1 dB       | -111.0 dB       | n = 16               |

## 4 Reference at n = 16

The open sums at n = 16 were written as a sum record, read back with the
record check and used by the engine's calibration together with short,
load and line sums at n = 16. The record round trip and the Gamma through
the stored records were exact. The short, load and line sums are 65,536
times one noise-free symbol, which equals the averager's running sum
because every symbol transforms alike and no partial sum nears 36 bits.
Their rounding therefore does not average out, which sets the Gamma error
of 2.2e-4 rms against the model.

## 5 Not done or unchecked

Only one noise level and one echo were run. The width sweep reuses the
lane tones of one stream and was not run through the averager module at
widths other than 36 bits. The bias was not measured for noise-free
symbols, for which it depends on the data.
