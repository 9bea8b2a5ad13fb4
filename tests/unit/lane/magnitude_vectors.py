import os
import random
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(root, "model"))

from goldfinch import numerics

LIMIT = 1 << 20

# corners first, then random values over the full 21-bit range
values = [0, 1, -1, 4, -4, 15, 16, -16, 65535 * 16, LIMIT - 1, -LIMIT, -LIMIT + 1]
pairs = [(a, b) for a in values for b in values]
generator = random.Random(7)
for _ in range(2000):
    pairs.append((generator.randrange(-LIMIT, LIMIT), generator.randrange(-LIMIT, LIMIT)))
for _ in range(500):
    pairs.append((generator.randrange(-4096, 4096), generator.randrange(-4096, 4096)))

with open(sys.argv[1], "w") as stimulus, open(sys.argv[2], "w") as expected:
    for real, imag in pairs:
        word = ((imag & (2 * LIMIT - 1)) << 21) | (real & (2 * LIMIT - 1))
        stimulus.write(f"{word:011x}\n")
        expected.write(f"{numerics.magnitude(real, imag):04x}\n")
print(len(pairs))
