# Picture view setup
import klayout.lay as lay


def styled_view(layout, layers, styles, text_layer):
    """Show the layout on a white view with one fill and frame per style."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind, _text, fill, frame, hollow, width in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Draw the text origins in white
    # The view marks each text's origin with a dot in the layer's colour, which
    # lands between the words of a centred label. The text itself takes the
    # text colour set above.
    text_node = lay.LayerPropertiesNode()
    text_node.source = f"{layout.get_info(text_layer).layer}/0@1"
    text_node.frame_color = 0xFFFFFF
    text_node.fill_color = 0xFFFFFF
    view.insert_layer(view.end_layers(), text_node)
    return view
