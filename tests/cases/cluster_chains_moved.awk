# the last flop of chain 160 moved to the end of chain 161
$1 == "chain" && $2 == 160 { last = $5 - 1; $5 -= 1; $6 = $5 % 2 }
$1 == "chain" && $2 == 161 { end = $5; $5 += 1; $6 = $5 % 2 }
$1 == 160 && $2 == last { moved = $3; next }
{ print }
$1 == 161 && $2 == end - 1 { print 161, end, moved, end % 2 }
