# NET NAMES
# The SRAM clock branches gave each net the name of the buffer that drives it.
# An SPEF node written as NET:N then reads as pin N of that instance, and the
# timer dropped those nets' parasitics. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from their drivers: $renamed"
