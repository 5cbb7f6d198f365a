# Drawing helpers for KLayout pictures

import pya


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Show one source layer of a view in a colour and a stipple
# A width of -1 keeps the view's own line width.
def add_layer(view, source, color, pattern, width=-1, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# A layout of boxes, lines and texts, with one layer for each colour and style
class Drawing:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.legend = []

    # Styles are painted in the order they are made, so a later one lies on top
    # Texts go on a style of no line width, which leaves out the mark at their origin.
    def style(self, color, pattern=0, width=1, frame=None):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, color, pattern, width, color if frame is None else frame))
        return self.top.shapes(layer)

    def box(self, shapes, box, least=0.0):
        x, y = center(box)
        half_width = max(box[2] - box[0], least) / 2
        half_height = max(box[3] - box[1], least) / 2
        shapes.insert(pya.DBox(x - half_width, y - half_height, x + half_width, y + half_height))

    def line(self, shapes, start, end):
        shapes.insert(pya.DEdge(start[0], start[1], end[0], end[1]))

    def text(self, shapes, string, x, y, size):
        text = pya.DText(string, x, y)
        text.size = size
        shapes.insert(text)

    # Legend rows, each a swatch (a box or a line) and a label
    def add_legend(self, shapes, label, swatch="box"):
        self.legend.append((shapes, label, swatch))

    def draw_legend(self, x, top, title, size):
        texts = self.style(0x000000, width=0)
        self.text(texts, title, x, top, size * 1.3)
        y = top - 2.4 * size
        for shapes, label, swatch in self.legend:
            if swatch == "box":
                self.box(shapes, [x, y, x + 1.6 * size, y + size])
            elif swatch == "line":
                self.line(shapes, (x, y + size / 2), (x + 1.6 * size, y + size / 2))
            else:
                for index, lane_shapes in enumerate(swatch):
                    step = 1.6 * size / len(swatch)
                    self.box(lane_shapes, [x + index * step, y, x + (index + 1) * step, y + size])
            self.text(texts, label, x + 2.2 * size, y, size)
            y -= 1.8 * size
        return y

    def save(self, png, box, width):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.clear_layers()
        for layer, color, pattern, line_width, frame in self.styles:
            info = self.layout.get_info(layer)
            add_layer(view, "%d/%d" % (info.layer, info.datatype), color, pattern, line_width, frame)
        view.max_hier()
        view.zoom_box(pya.DBox(*box))
        height = int(width * (box[3] - box[1]) / (box[2] - box[0]))
        print("[picture] writing %s, %d x %d pixels" % (png, width, height))
        view.save_image(png, width, height)
