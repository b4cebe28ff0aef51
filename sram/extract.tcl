set cell sky130_sram_1kbyte_1rw1r_32x256_8
set work [pwd]

# the kit's folders are writable here, and the extractor writes each .ext beside
# its .mag when it can, so every .ext is sent to the work folder instead
file mkdir $work/ext
extract path $work/ext

load $cell -dereference

# capacitance only
extract style ngspice()
extract do capacitance
extract do coupling
extract no resistance
extract no length
extract all

ext2spice format ngspice
ext2spice cthresh 0
ext2spice rthresh infinite
ext2spice hierarchy off
ext2spice subcircuit top on
ext2spice -p $work/ext -o $work/layout.spice

quit -noprompt
