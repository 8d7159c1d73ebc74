# Partition instances after elaboration (SYNTH_CANONICALIZE_TCL)
#
# The eight bpmd_part instances take the top's TWIDDLE_BITS. This step reads the partition from its port-only stub as
# a black box that keeps the parameter (config.mk, TOP_CANONICALIZE), since the netlist readers of OpenROAD and
# OpenSTA, like the hierarchy check, stop on an instance that passes a parameter to a module without one. Here the
# parameter comes off the instances once elaboration has sized their ports, and the partition's Liberty view then
# takes the stub's place, as it is read for every other stage, so that synthesis weighs and maps the instances as
# before. Synthesis stops unless all eight instances are still of the module bpmd_part, the hardened block's name, and
# no module was derived from it under another name.
select -assert-count 8 t:bpmd_part
select -assert-none {t:$paramod*bpmd_part*}
setparam -unset TWIDDLE_BITS t:bpmd_part
set part_view [file join $::env(ABSTRACT_DIR) bpmd_part_slow.lib]
read_liberty -overwrite -setattr liberty_cell -lib $part_view
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses $part_view
hierarchy -check -top $::env(DESIGN_NAME)
select -assert-count 8 t:bpmd_part
