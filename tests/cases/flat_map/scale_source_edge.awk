# Current file with the first edge that leaves one source's square (-v x=, -v y=, 2 um square on M9) scaled by ten
BEGIN { FS = OFS = "," }
function inside(layer, px, py) { return layer == "M9" && (px - x) ^ 2 <= 1 && (py - y) ^ 2 <= 1 }
NR > 1 && !scaled && inside($1, $2, $3) != inside($4, $5, $6) { $7 = sprintf("%.4e", $7 * 10); scaled = 1 }
{ print }
END { if (!scaled) exit 1 }
