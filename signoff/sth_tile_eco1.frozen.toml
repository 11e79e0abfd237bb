# Written by eco/frozen_table.py from the layout ECO's list of removed gates (build/eco/tile/removed.txt);
# the ECO's make rule fails when this file differs from what the script writes.
#
# Release 1.1's routed tile before fill is the start. Its ports, pins and outline stay, and no old cell moves.
# The new registers, clock gates and leaf buffers join the clock tree, and the gates that drive nothing once the
# changed registers take their new cones are removed.
[frozen]
start = "build/tile/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the first-fail record adds its registers, clock gates and cones, and the new cones of the read data and error registers replace their old gates, which drive nothing afterwards"
except = [
  "u_compare.first_*",
  "u_compare.position_*",
  "u_compare.u_position_gate.u_cell",
  "u_compare.u_record_gate.u_cell",
  "u_regs.u_first_sync.*",
  # leaf buffers behind the new clock gates
  "eco1_clkbuf_*",
  # gates that drive nothing once the changed registers take their new cones
  "_14591_",
  "_14592_",
  "_14593_",
  "_14594_",
  "_14595_",
  "_14596_",
  "_14597_",
  "_14598_",
  "_14599_",
  "_14600_",
  "_14601_",
  "_14602_",
  "_14603_",
  "_14604_",
  "_14605_",
  "_14606_",
  "_14607_",
  "_14608_",
  "_14609_",
  "_14610_",
  "_14611_",
  "_14612_",
  "_14613_",
  "_14614_",
  "_14615_",
  "_14617_",
  "_14618_",
  "_14619_",
  "_14620_",
  "_14621_",
  "_14622_",
  "_14623_",
  "_14624_",
  "_14625_",
  "_14626_",
  "_14627_",
  "_14628_",
  "_14629_",
  "_14630_",
  "_14631_",
  "_14632_",
  "_14633_",
  "_14634_",
  "_14635_",
  "_14636_",
  "_14637_",
  "_14638_",
  "_14639_",
  "_14640_",
  "_14641_",
  "_14642_",
  "_14643_",
  "_14644_",
  "_14645_",
  "_14646_",
  "_14647_",
  "_14648_",
  "_14649_",
  "_14650_",
  "_14651_",
  "_14652_",
  "_14653_",
  "_14654_",
  "_14655_",
  "_14656_",
  "_14657_",
  "_14658_",
  "_14659_",
  "_14660_",
  "_14661_",
  "_14662_",
  "_14663_",
  "_14664_",
  "_14665_",
  "_14666_",
  "_14667_",
  "_14668_",
  "_14669_",
  "_14670_",
  "_14671_",
  "_14672_",
  "_14673_",
  "_14674_",
  "_14675_",
  "_14676_",
  "_14677_",
  "_14678_",
  "_14679_",
  "_14680_",
  "_14681_",
  "_14682_",
  "_14683_",
  "_14684_",
  "_14685_",
  "_14686_",
  "_14687_",
  "_14688_",
  "_14689_",
  "_14690_",
  "_14691_",
  "_14692_",
  "_14693_",
  "_14694_",
  "_14695_",
  "_14696_",
  "_14697_",
  "_14698_",
  "_14699_",
  "_14700_",
  "_14701_",
  "_14702_",
  "_14703_",
  "_14704_",
  "_14705_",
  "_14706_",
  "_14707_",
  "_14708_",
  "_14709_",
  "_14710_",
  "_14711_",
  "_14712_",
  "_14713_",
  "_14714_",
  "_14715_",
  "_14716_",
  "_14717_",
  "_14718_",
  "_14719_",
  "_14720_",
  "_14721_",
  "_14722_",
  "_14723_",
  "_14724_",
  "_14725_",
  "_14726_",
  "_14727_",
  "_14728_",
  "_14729_",
  "_14730_",
  "_14731_",
  "_14732_",
  "_14733_",
  "_14734_",
  "_14735_",
  "_14736_",
  "_14737_",
  "_14738_",
  "_14739_",
  "_14740_",
  "_14741_",
  "_14742_",
  "_14743_",
  "_14744_",
  "_14745_",
  "_14746_",
  "_14747_",
  "_14748_",
  "_14749_",
  "_14750_",
  "_14751_",
  "_14752_",
  "_14753_",
  "_14754_",
  "_14755_",
  "_14756_",
  "_14757_",
  "_14758_",
  "_14759_",
  "_14760_",
  "_14761_",
  "_14762_",
  "_14763_",
  "_14764_",
  "_14765_",
  "_14766_",
  "_14767_",
  "_14768_",
  "_14769_",
  "_14770_",
  "_14771_",
  "_14772_",
  "_14773_",
  "_14774_",
  "_14775_",
  "_14776_",
  "_14777_",
  "_14778_",
  "_14779_",
  "_14780_",
  "_14781_",
  "_14782_",
  "_14783_",
  "_14784_",
  "_14785_",
  "_14786_",
  "_14787_",
  "_14788_",
  "_14789_",
  "_14790_",
  "_14791_",
  "_14792_",
  "_14793_",
  "_21772_",
  "_21773_",
  "hold4365",
  "rebuffer1409",
  "rebuffer1452",
  "rebuffer1468",
  "rebuffer1469",
  "rebuffer1470",
  "rebuffer1471",
  "rebuffer1472",
  "rebuffer1473",
  "rebuffer1474",
  "rebuffer1477",
  "rebuffer1792",
]
