# supply straps, in um from the core's lower left corner
# the pin script reads the M5 figures to keep signal pins off the straps
set ::strap_m5 {width 0.120 spacing 0.072 pitch 2.700 offset 0.300}
set ::strap_m6 {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set ::strap_m7 {width 0.544 spacing 0.320 pitch 10.800 offset 2.000}
