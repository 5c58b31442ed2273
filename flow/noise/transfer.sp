* DC transfer of one receiving pin, every state of the cell's other pins
* scripts/noise_bound.py fills the fields in braces: the kit's model and cell files, the corner's
* supply and temperature, the cell instances and the nodes to write.

.lib {models} {section}
.include {cells}
.temp {temperature}
.option gmin=1e-15

vdd VDD 0 {supply}
vss VSS 0 0
vin in 0 0

{instances}

.control
pre_set num_threads=1
pre_osdi {osdi}
set wr_singlescale
set wr_vecnames
dc vin 0 {supply} {step}
wrdata {rising} {nodes}
dc vin {supply} 0 -{step}
wrdata {falling} {nodes}
quit
.endc
.end
