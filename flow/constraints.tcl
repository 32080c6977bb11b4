# CONSTRAINTS
# A name in the SDC that matches nothing is an error here, not a warning, so
# that a renamed port or register never leaves a constraint behind unseen.
utl::teeStringBegin
read_sdc $sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-\d+\] .* not found\.$} $sdc_messages unmatched]} {
    error "$sdc: $unmatched"
}
