# Power grid settings

set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 3.6 offset 0.513}
set strap_m7 {width 0.544 spacing 0.32 pitch 10.8 offset 1.5}
set strap_m8 {width 1.6 spacing 1.0 pitch 10.8 offset 1.5}
set strap_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 1.5}
set strap_sram_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
