Glitch on one receiver input at SS
* Template of checks/noise/curves.py, which fills the fields in braces for each height and width
.include {models}
.include {cells}
.option temp=100
{nodeset}
VDD vdd 0 {supply}
{bench}
.control
tran 0.5p {stop}p
meas tran lowest MIN {watch}
meas tran highest MAX {watch}
let quiet = {watch}[0]
let excursion = max(abs(highest - quiet), abs(lowest - quiet))
print quiet excursion
.endc
.end
