# Unit boundaries for hierarchical synthesis

# Keep every module but the arithmetic ones, which are flattened into their unit
# A constant that a unit feeds into an adder tree then propagates through it,
# where a kept boundary would leave a tie cell on each constant pin.
setattr -mod -set keep_hierarchy 1 *
foreach pattern $::env(SMB_FLATTEN_MODULES) {
  setattr -mod -unset keep_hierarchy $pattern
}
puts "Unit boundaries: [llength [tee -q -s result.string select -list A:keep_hierarchy]] module copies kept, [join $::env(SMB_FLATTEN_MODULES) { }] flattened"
