"""CRC-32 of the configuration packets with the conventions of IEEE 802.3,
clause 3.2.9, checked by residue as in "CRC Checking and the Residue",
sections 2 and 3."""

POLYNOMIAL = 0x04C11DB7
PRESET = 0xFFFFFFFF
MASK = 0xFFFFFFFF


def reflect(value, width=32):
    result = 0
    for bit in range(width):
        if value >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


REFLECTED = reflect(POLYNOMIAL)


def advance(register, data):
    """Shift the bytes into the reflected register, each least significant bit first."""
    for byte in data:
        for bit in range(8):
            feedback = (register ^ (byte >> bit)) & 1
            register >>= 1
            if feedback:
                register ^= REFLECTED
    return register


def fcs(data):
    """Frame check sequence of the bytes, as the 32-bit value whose low byte is sent first."""
    return advance(PRESET, data) ^ MASK


def with_fcs(data):
    return bytes(data) + fcs(data).to_bytes(4, "little")


def derive_residue():
    """Register left after a message followed by its own check sequence.

    The register after the appended complement depends only on the
    polynomial, so several unrelated messages must agree.
    """
    messages = [b"", b"\x00" * 12, bytes(range(12)), b"\xff" * 7, b"123456789", bytes(range(200, 256))]
    residues = {advance(PRESET, with_fcs(message)) for message in messages}
    assert len(residues) == 1, residues
    return residues.pop()


RESIDUE = derive_residue()


def check(data):
    """Residue check over a message with its check sequence appended."""
    return advance(PRESET, data) == RESIDUE


# beats

def beat_bytes(tdata):
    return tdata.to_bytes(16, "little")


def config_beat(kind, address, value=0):
    """Configuration packet beat with its check sequence in entry 3."""
    body = kind & 0xFF | (address & 0xFF) << 8 | (value & MASK) << 32
    return body | fcs(body.to_bytes(12, "little")) << 96


def beat_passes(tdata):
    return check(beat_bytes(tdata))
