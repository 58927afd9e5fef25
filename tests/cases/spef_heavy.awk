# every capacitance of a SPEF file twenty times its value, for a flat timing run that must fail
/^\*D_NET / { $3 = $3 * 20; print; next }
/^\*CAP/ { in_cap = 1; print; next }
/^\*(RES|CONN|END)/ { in_cap = 0 }
in_cap && NF >= 3 { $NF = $NF * 20 }
{ print }
