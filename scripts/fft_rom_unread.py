#!/usr/bin/env python3
"""Print the coverage exclusion text list of the twiddle table's case arms that no exponent reads."""

# the twiddle stages read R[(64 / h) n3 q mod 256] for h = 64, 16, 4, n3 < h and q < 4
read = {(64 // span) * n3 * quarter % 256 for span in (64, 16, 4) for n3 in range(span) for quarter in range(4)}
unread = [exponent for exponent in range(256) if exponent not in read]
print(f"# {len(read)} exponents read, {len(unread)} case arms never read")
print("text = [" + ", ".join(f"\"8'd{exponent}: \"" for exponent in unread) + "]")
