# Loop length on synthetic loops

Command: `python3 -m model.experiments.loop_length` (part of `make model-results`),
after `make length-tables`. Output in `build/model-line/loop_length.txt`.

Commit: cb09d7a. The figures below were produced by `make model-results` on that tree.

## 1 Run

Thirty-five loops from 50 m to 3 km went through the whole integer engine:
open, short and load references and the measurement at n = 6 with 1 LSB rms
of converter noise, prototype mode, a round trip of 137 samples, calibration
with `GAMMA_FRAC` = 16, the reflectogram window and scale mask of
specification Section 11, the event search, the loop-end rule and the
delay-to-length table of the loop's cable type. The loops are straight
0.4 mm and 0.5 mm loops with open, shorted and resistive ends, seven gauge
changes and six bridged taps. Six loops run at a converter clock offset of
plus or minus 50 ppm. The thresholds and tables come only from straight open loops, and
no setting was changed for a single loop. Every loop is judged against 2%
or 5 m of its true length.

The event search merges nearby extrema of one polarity (specification
Section 11.3). The first runs used a search without merging, and the
table in Section 3 keeps their figures.

## 2 Results

    29 of 35 loops within the limit
      miss #27 300m/0.4 + tap 50m/0.4 open + 300m/0.4 open: 636.6 m for 600.0 m
      miss #28 700m/0.4 + tap 100m/0.4 open + 500m/0.4 open: 1276.8 m for 1200.0 m
      miss #29 500m/0.5 + tap 60m/0.5 open + 400m/0.5 short: 939.6 m for 900.0 m
      miss #30 1000m/0.5 + tap 150m/0.5 open + 1000m/0.5 open: 2109.4 m for 2000.0 m
      miss #31 100m/0.4 + tap 30m/0.4 open + 300m/0.4 open: 419.2 m for 400.0 m
      miss #32 1400m/0.5 + tap 200m/0.5 open + 100m/0.5 open: 1649.8 m for 1500.0 m
    run time 43 s

Every loop without a bridged tap meets the limit, the
largest errors being +43.7 m at 3 km of 0.4 mm and +18.3 m at 2.2 km. Every
loop with a bridged tap misses. The tap loads the line like a shunt
capacitance and delays the low tones that carry the far-end echo, so loops
27 to 31 read long by 0.64 to 0.77 of the tap length. Loop 32 has its tap
end beyond the loop end, and the tap end is taken as the loop end.

Without merging, the broad far-end echo of loops beyond
about 1.5 km shows a dozen local extrema from the reflectogram rounding.
They fill the eight event slots on the side lobe before the main lobe, and
11 loops without taps miss by 8 to 12%.

## 3 Changes between runs

The first run chose the last event at half the significance of the
strongest, with a threshold floor of 12 LSB and twice the near-end tail.
Side lobes, and the far-end echo that also runs through a tap stub, stayed
candidates, so the candidate level went to 3/4. The floor of
12 LSB hid the far end of 3 km of 0.4 mm cable, whose peak is about 14 LSB
on a tail of 5 LSB. A measurement of the reflectogram noise (at most 0.7 LSB
rms between two seeds, largest 4 LSB over 1600 samples) allowed a floor of
6 LSB and a tail margin of 1.5. The table below gives the three settings,
each with its own thresholds and tables and the reflectogram of Section 11.
The first two rows were run again by hand with the constants of
`model/selt/length.py` changed, after the reflectogram had reached its
present form.

| Candidate level | Floor | Tail margin | Without merging | With merging |
|-----------------|-------|-------------|-----------------|--------------|
| 1/2             | 12    | 2.0         | 18 of 35      | 26 of 35      |
| 3/4             | 12    | 2.0         | 18 of 35      | 27 of 35      |
| 3/4             | 6     | 1.5         | 18 of 35      | 29 of 35      |

Exploratory runs before that used a reflectogram window without the
low-tone rise and with every transform stage scaled. The far end of 2 km of 0.4 mm cable then
reached 19 LSB and 3 km about 3 LSB, on a near-end tail and step ripple of
15 to 46 LSB, so loops beyond 2 km could not be found at all.

## 4 Not done or unchecked

The bridged-tap
misses are not corrected, and no rule was tried that would estimate the
tap from its own events. Two further runs were made by hand with the
script's seed and averaging changed. Another seed set gave 28 of 35 with
merged events, the extra miss being 3 km of 0.4 mm cable at 3109.2 m, and
n = 4 with 4 LSB rms of noise gave 29 of 35. The 3 km 0.4 mm loop therefore
lies at the edge of detection, and it also missed at two of the thirteen
widths of the quotient-width run. The cable values are the project's own and were not checked against a
measured cable.
