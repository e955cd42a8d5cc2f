set supply_pins {
    VDD {^VDD$} power
    VSS {^VSS$} ground
    VDD {^VDD!$} power
    VSS {^VSS!$} ground
}
