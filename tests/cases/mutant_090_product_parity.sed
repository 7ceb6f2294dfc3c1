# -----------------------------------------------------------------------------
# mutant_090_product_parity.sed : parity bit of tag_product stuck at 1
# -----------------------------------------------------------------------------
# Bit 9 of the read tag is the grant parity. Its two readers take a 1.
s/^  assign drop_product = cancelled(tag_product.group, tag_product.parity, abort, grid_parity);$/  assign drop_product = cancelled(tag_product.group, 1'b1, abort, grid_parity);/
s/^      tag_sum                <= tag_product;$/      tag_sum                <= {tag_product[10], 1'b1, tag_product[8:0]};/
