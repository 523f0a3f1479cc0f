# Per-symbol configuration

from dataclasses import dataclass

from model.tables import K_MAX

ADDR_CONFIG = 0x004
ADDR_FRAME = 0x008
ADDR_EVENTS = 0x01C
ADDR_DDWEIGHT = 0x024


@dataclass(frozen=True)
class SymbolConfig:
    dd_min_weight: int = 0
    frame_symbols: int = 0x40
    fcs_enable: int = 0
    dd_enable: int = 0
    rotated: int = 0
    constellation: int = 0
    extended: int = 0
    pattern: int = 0

    @classmethod
    def from_registers(cls, config, frame, ddweight=0):
        return cls(
            dd_min_weight=ddweight & 0xFFFF,
            frame_symbols=frame & 0x1FF,
            fcs_enable=(config >> 8) & 1,
            dd_enable=(config >> 7) & 1,
            rotated=(config >> 6) & 1,
            constellation=(config >> 4) & 3,
            extended=(config >> 2) & 1,
            pattern=config & 3,
        )

    def config_register(self):
        return (self.pattern | self.extended << 2 | self.constellation << 4 | self.rotated << 6
                | self.dd_enable << 7 | self.fcs_enable << 8)

    @property
    def kmax(self):
        return K_MAX[bool(self.extended)]
