# PNG comment stamp

import struct
import sys
import zlib

SIGNATURE = b"\x89PNG\r\n\x1a\n"


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


path, text = sys.argv[1], sys.argv[2]
with open(path, "rb") as image:
    data = image.read()
if not data.startswith(SIGNATURE):
    sys.exit(f"png_comment: {path} is not a PNG")

# Split the chunks, dropping an earlier comment
chunks = []
position = len(SIGNATURE)
while position < len(data):
    (length,) = struct.unpack(">I", data[position:position + 4])
    kind = data[position + 4:position + 8]
    body = data[position + 8:position + 8 + length]
    position += 12 + length
    if kind == b"tEXt" and body.startswith(b"Comment\x00"):
        continue
    chunks.append(chunk(kind, body))
if not chunks or chunks[0][4:8] != b"IHDR" or chunks[-1][4:8] != b"IEND":
    sys.exit(f"png_comment: {path} has no header or no end chunk")

# Put the comment right after the header
comment = chunk(b"tEXt", b"Comment\x00" + text.encode("latin-1"))
with open(path, "wb") as image:
    image.write(SIGNATURE + chunks[0] + comment + b"".join(chunks[1:]))
print(f"png_comment: {path} stamped")
