DC transfer of one receiver at SS
* Template of checks/noise/curves.py, which fills the fields in braces for each gate and input
.include {models}
.include {cells}
.option temp=100
VDD vdd 0 {supply}
{bench}
.dc VIN 0 {supply} 0.0002
.control
run
wrdata {output} {watch}
.endc
.end
