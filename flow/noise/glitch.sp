* Glitch on one held victim net from its extracted parasitics
* scripts/noise_bound.py fills the fields in braces: the kit's model and cell files, the corner,
* the holding driver, the victim's resistors and capacitors, and one ramp source for each
* switching aggressor, all starting together.

.lib {models} {section}
.include {cells}
.temp {temperature}

vdd VDD 0 {supply}
vss VSS 0 0

{network}

.control
pre_set num_threads=1
pre_osdi {osdi}
tran {step} {stop}
{measures}
quit
.endc
.end
