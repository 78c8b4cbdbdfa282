"""XY routing and crossbar pairs"""

from noc_fields import TILE_COUNT, tile_number, tile_x, tile_y

PORT_N = 0
PORT_E = 1
PORT_S = 2
PORT_W = 3
PORT_L = 4
PORT_NAMES = ("N", "E", "S", "W", "L")
MESH_PORTS = (PORT_N, PORT_E, PORT_S, PORT_W)
OPPOSITE = {PORT_N: PORT_S, PORT_S: PORT_N, PORT_E: PORT_W, PORT_W: PORT_E}
MESH_WIDTH = 4
MESH_HEIGHT = 2


def route(tile, dest):
    """Output port for a head at tile `tile` bound for `dest`."""
    if tile_x(dest) > tile_x(tile):
        return PORT_E
    if tile_x(dest) < tile_x(tile):
        return PORT_W
    if tile_y(dest) > tile_y(tile):
        return PORT_N
    if tile_y(dest) < tile_y(tile):
        return PORT_S
    return PORT_L


def neighbour(tile, port):
    """Tile beyond a mesh port, or None at the mesh edge."""
    x = tile_x(tile)
    y = tile_y(tile)
    if port == PORT_N:
        y += 1
    elif port == PORT_S:
        y -= 1
    elif port == PORT_E:
        x += 1
    elif port == PORT_W:
        x -= 1
    else:
        return None
    if 0 <= x < MESH_WIDTH and 0 <= y < MESH_HEIGHT:
        return tile_number(x, y)
    return None


def path(src, dest):
    """Tiles visited from src to dest, with the output port taken at each."""
    hops = []
    tile = src
    while True:
        port = route(tile, dest)
        hops.append((tile, port))
        if port == PORT_L:
            return hops
        tile = neighbour(tile, port)


def hop_count(src, dest):
    return abs(tile_x(src) - tile_x(dest)) + abs(tile_y(src) - tile_y(dest))


def legal_pair(in_port, out_port):
    """Crossbar pairs that XY routing can use; the error queue is not a port here."""
    if in_port == out_port:
        return False
    if out_port in (PORT_E, PORT_W):
        return in_port in (OPPOSITE[out_port], PORT_L)
    if out_port in (PORT_N, PORT_S):
        return in_port in (OPPOSITE[out_port], PORT_E, PORT_W, PORT_L)
    return in_port in MESH_PORTS


def input_port(tile, src, dest):
    """Port on which a packet from src enters tile on its way to dest."""
    previous = None
    for hop_tile, port in path(src, dest):
        if hop_tile == tile:
            return PORT_L if previous is None else OPPOSITE[previous]
        previous = port
    return None


def all_tiles():
    return range(TILE_COUNT)
