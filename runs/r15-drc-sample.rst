r15: DRC on more of the die
===========================

Run r10 drew sign-off's DRC sample five times (the default draw and seeds 1 to 4) and covered
236 of the die's 496 windows. This run drew it thirteen times on the same layout: main's
final DEF, rebuilt at d26c762 and equal to that of r10 and r11 (sha256
6007f70020725177...). Each draw is ``signoff run signoff/bsc.toml --only drc [--seed N] --out
build/signoff_drc_N -j 3``, four side by side, 16 to 18 minutes each, and
``make drc-windows DRC_RUNS="..."`` with the thirteen folders told the windows apart and
checked that every draw read that DEF (``runs/excerpts/r15-drc-windows.txt``):

.. list-table::
   :header-rows: 1

   * - draw
     - judged markers
     - windows not drawn before
   * - default
     - 0
     - 100
   * - seeds 1 to 4
     - 0
     - 54, 35, 26, 21
   * - seeds 5 to 8
     - 0
     - 24, 17, 5, 7
   * - seeds 9 to 12
     - 0
     - 6, 3, 4, 6
   * - together
     - 0
     - 308 of 496 windows (62.1%)

Every draw passed with no judged marker; the markers in the 12 to 14 rules that stock blocks
break too (43,701 to 46,265 a draw) are not judged by sign-off. The first five draws
reproduce r10's 236 windows exactly. After seed 6 each draw found only 3 to 7 new windows,
far fewer than a uniform draw of 100 from 496 would give, so the sampler seems to favour a
part of the die; how it draws is not documented, and this was not looked into further. The
other 188 windows were not checked, and more seeds would add little.
