# Wires ten times as resistive as extracted push the insertion delay over its limit.
/^\*RES/ { resistances = 1; print; next }
/^\*/ { resistances = 0 }
resistances && NF == 4 { $4 = $4 * 10 }
{ print }
