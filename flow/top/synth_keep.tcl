# Top synthesis hook

# Keep every unit's reset register
# Each unit registers the distributed reset beside its own logic, and the row
# splitter once for each column. These registers are equal, so flat synthesis
# would merge them into one that drives every unit across the die. Split them
# into single bits first, since a kept multi-bit register still loses its
# equal bits.
select -set resets */w:rst_q %ci1 {*/t:$dff} %i
setattr -set keep 1 @resets
techmap @resets
select -clear
