START = 0x7E
ESCAPE = 0x7D
ESCAPE_XOR = 0x20

REG_WRITE = 0x01
REG_READ = 0x02
SPECTRUM_READ = 0x03
WINDOW_WRITE = 0x04
BIST_START = 0x05
RESET_STATUS = 0x40
RESPONSE_FLAG = 0x80
NAK = 0xFF


def crc8(data, crc=0):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def encode(code, payload=b""):
    body = bytes([code, len(payload) & 0xFF, len(payload) >> 8]) + bytes(payload)
    body += bytes([crc8(body)])
    out = bytearray([START])
    for byte in body:
        if byte in (START, ESCAPE):
            out += bytes([ESCAPE, byte ^ ESCAPE_XOR])
        else:
            out.append(byte)
    return bytes(out)


class Decoder:

    def __init__(self):
        self.packets = []
        self.crc_errors = 0
        self.framing_errors = 0
        self.body = None
        self.escaped = False

    def _abandon(self):
        self.body = None
        self.escaped = False

    def push(self, byte):
        if byte == START:
            self.body = bytearray()
            self.escaped = False
            return
        if self.body is None:
            return
        if self.escaped:
            self.escaped = False
            if byte not in (START ^ ESCAPE_XOR, ESCAPE ^ ESCAPE_XOR):
                self.framing_errors += 1
                self._abandon()
                return
            byte ^= ESCAPE_XOR
        elif byte == ESCAPE:
            self.escaped = True
            return
        self.body.append(byte)

        # COMPLETE PACKET
        if len(self.body) >= 3 and len(self.body) == 4 + self.body[1] + (self.body[2] << 8):
            body = bytes(self.body)
            self._abandon()
            if crc8(body[:-1]) != body[-1]:
                self.crc_errors += 1
                return
            self.packets.append((body[0], body[3:-1]))

    def feed(self, data):
        for byte in data:
            self.push(byte)
        packets, self.packets = self.packets, []
        return packets


def decode(data):
    return Decoder().feed(data)


# COMMANDS

def reg_write(address, value):
    return encode(REG_WRITE, bytes([address]) + (value & 0xFFFFFFFF).to_bytes(4, "little"))


def reg_read(address):
    return encode(REG_READ, bytes([address]))


def spectrum_read(band, first_bin, count):
    return encode(SPECTRUM_READ, bytes([band]) + first_bin.to_bytes(2, "little") + count.to_bytes(2, "little"))


def window_write(block, values):
    payload = bytes([block]) + b"".join(int(v).to_bytes(2, "little") for v in values)
    return encode(WINDOW_WRITE, payload)


def bist_start():
    return encode(BIST_START)


# RESPONSES

def parse_response(code, payload):
    if code == REG_READ | RESPONSE_FLAG:
        return {"address": payload[0], "data": int.from_bytes(payload[1:5], "little")}
    if code == SPECTRUM_READ | RESPONSE_FLAG:
        words = [int.from_bytes(payload[3 + 4 * n:7 + 4 * n], "little") for n in range((len(payload) - 3) // 4)]
        return {"band": payload[0], "first_bin": int.from_bytes(payload[1:3], "little"), "bins": words}
    if code == WINDOW_WRITE | RESPONSE_FLAG:
        return {"block": payload[0]}
    if code == RESET_STATUS:
        return {"cause": payload[0], "bands": payload[1]}
    if code == NAK:
        return {"command": payload[0], "reason": payload[1]}
    return {}
