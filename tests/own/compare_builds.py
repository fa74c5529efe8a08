#!/usr/bin/env python3
"""Compares the flow outputs of two build folders, file by file."""
import sys, os, glob, hashlib, struct

# GDS record by record, without the dates of BGNLIB and BGNSTR
def gds_records(path):
    with open(path, 'rb') as f:
        data = f.read()
    i = 0; n = len(data)
    h = hashlib.md5()
    while i + 4 <= n:
        length, rtype = struct.unpack('>HH', data[i:i+4])
        if length < 4:
            break
        if i + length > n:
            raise ValueError(f'{path}: GDS record at byte {i} runs past the end of the file')
        body = data[i+4:i+length]
        if (rtype >> 8) in (0x01, 0x05):   # BGNLIB, BGNSTR: 12 shorts of dates
            body = b''
        h.update(struct.pack('>H', rtype)); h.update(body)
        i += length
    if data[i:].strip(b'\0'):
        raise ValueError(f'{path}: GDS record structure breaks at byte {i} of {n}')
    return h.hexdigest()

# SPEF without its *DATE line
def spef_sum(path):
    h = hashlib.md5()
    with open(path, 'rb') as f:
        for line in f:
            if line.startswith(b'*DATE'):
                continue
            h.update(line)
    return h.hexdigest()

def plain(path):
    h = hashlib.md5()
    with open(path, 'rb') as f:
        for chunk in iter(lambda: f.read(1 << 20), b''):
            h.update(chunk)
    return h.hexdigest()

def digest(path):
    if path.endswith('.gds'):
        return 'gds', gds_records(path)
    if path.endswith('.spef'):
        return 'spef', spef_sum(path)
    return 'bytes', plain(path)

# Each pattern is a glob under the first folder, and every file that it matches must be in both.
if len(sys.argv) < 4:
    print('usage: compare_builds.py BUILD_A BUILD_B PATTERN...')
    sys.exit(2)
a, b = sys.argv[1], sys.argv[2]
patterns = sys.argv[3:]
bad = 0; count = 0
for pattern in patterns:
    files = sorted(glob.glob(os.path.join(a, pattern)))
    if not files:
        print(f'MISSING no file matches {pattern} in {a}'); bad += 1
    for fa in files:
        rel = os.path.relpath(fa, a); fb = os.path.join(b, rel)
        count += 1
        if not os.path.exists(fb):
            print(f'MISSING {rel} in {b}'); bad += 1; continue
        try:
            kind, da = digest(fa); _, db = digest(fb)
        except (OSError, ValueError) as error:
            print(f'ERROR     {rel}: {error}'); bad += 1; continue
        same = 'equal' if da == db else 'DIFFERENT'
        if da != db: bad += 1
        print(f'{same:9s} {kind:5s} {rel}')
print(f'{count} files compared, {bad} different or missing')
sys.exit(1 if bad else 0)
